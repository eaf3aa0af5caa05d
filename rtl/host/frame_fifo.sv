// Dual-clock frame FIFO that publishes whole frames through a Gray count of committed frames.
module frame_fifo
  import host_pkg::*;
#(
  parameter int ADDRESS_W = 12,            // data bytes, log2
  parameter int TRIM      = 0              // bytes cut from the end of a frame at commit
) (
  input  logic                 clear_n,    // empties the FIFO on both sides

  // WRITE SIDE
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_valid,
  input  logic                 write_first,
  input  logic [7:0]           write_data,
  output logic                 write_ready,
  input  logic                 write_commit,
  input  logic                 write_abort,

  // READ SIDE
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  output logic                 frame_valid,
  output logic [ADDRESS_W-1:0] frame_length,
  output logic                 byte_valid,
  output logic [7:0]           byte_data,
  input  logic                 byte_ready,
  input  logic                 seek,
  input  logic [ADDRESS_W-1:0] seek_offset,
  input  logic                 release_frame
);
  localparam int DEPTH = 1 << ADDRESS_W;
  localparam int FRAMES = 16;

  logic [7:0]           data [DEPTH];
  logic [ADDRESS_W-1:0] lengths [FRAMES];

  // Only the clear resets the pointers. A reset of one side alone ends the frame that side is
  // working on and keeps every committed frame, so the other side never sees a pointer move back.
  logic write_clear_n, read_clear_n;
  reset_sync write_clear (.clk(write_clk), .arst_n(clear_n), .rst_n(write_clear_n));
  reset_sync read_clear  (.clk(read_clk),  .arst_n(clear_n), .rst_n(read_clear_n));

  // The reset checks at the end also read these on the clock.
  /* verilator lint_off SYNCASYNCNET */
  wire write_frame_rst_n = write_clear_n & write_rst_n;
  wire read_frame_rst_n  = read_clear_n & read_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  logic [4:0]           read_count, read_gray, write_gray_meta, write_gray_at_read;
  logic [ADDRESS_W-1:0] read_base, fetch_offset;
  logic                 fetch;

  // WRITE SIDE
  // The inputs are registered first. A byte counts as taken when it is valid with write_ready,
  // so the room flag keeps two bytes spare for the byte in the input register.
  logic       taken_q, lost_q, first_q, commit_q, abort_q;
  logic [7:0] data_q;

  always_ff @(posedge write_clk or negedge write_frame_rst_n)
    if (!write_frame_rst_n) begin
      taken_q  <= 1'b0;
      lost_q   <= 1'b0;
      first_q  <= 1'b0;
      commit_q <= 1'b0;
      abort_q  <= 1'b0;
      data_q   <= '0;
    end else begin
      taken_q  <= write_valid && write_ready;
      lost_q   <= write_valid && !write_ready;
      first_q  <= write_first;
      commit_q <= write_commit;
      abort_q  <= write_abort;
      data_q   <= write_data;
    end

  logic [4:0]           committed, committed_gray, released, released_target;
  logic [ADDRESS_W:0]   frame_base, released_base, write_pointer, keep_pointer;
  logic [4:0]           read_gray_meta, read_gray_at_write;
  logic [ADDRESS_W-1:0] frame_bytes;
  logic                 in_frame, overflow, room, length_free, commit_ok, write_taken;

  assign write_ready = write_frame_rst_n && room;
  assign write_taken = taken_q && (first_q || in_frame);
  assign commit_ok   = in_frame && !overflow && length_free && frame_bytes > ADDRESS_W'(TRIM);

  // The free length entry is registered to keep the count subtraction off the commit path. A
  // commit is at least two cycles after the one before it, so the flag has seen the last one,
  // and a release meanwhile only leaves it low a cycle longer.
  always_ff @(posedge write_clk or negedge write_clear_n)
    if (!write_clear_n) length_free <= 1'b1;
    else                length_free <= committed - released != 5'(FRAMES);

  always_ff @(posedge write_clk)
    if (write_taken) data[first_q ? frame_base[ADDRESS_W-1:0] : write_pointer[ADDRESS_W-1:0]] <= data_q;

  always_ff @(posedge write_clk)
    if (commit_q && commit_ok && write_rst_n) lengths[committed[3:0]] <= frame_bytes - ADDRESS_W'(TRIM);

  always_ff @(posedge write_clk or negedge write_frame_rst_n)
    if (!write_frame_rst_n) begin
      in_frame      <= 1'b0;
      overflow      <= 1'b0;
      write_pointer <= '0;
      keep_pointer  <= '0;
      frame_bytes   <= '0;
      room          <= 1'b0;
    end else begin
      room <= write_pointer - released_base < (ADDRESS_W + 1)'(DEPTH - 3);
      if ((taken_q || lost_q) && first_q) begin
        in_frame      <= 1'b1;
        overflow      <= lost_q;
        write_pointer <= frame_base + 1'b1;
        keep_pointer  <= frame_base + (ADDRESS_W + 1)'(1 - TRIM);
        frame_bytes   <= ADDRESS_W'(1);
      end else if ((taken_q || lost_q) && in_frame) begin
        overflow      <= overflow || lost_q || frame_bytes == '1;
        write_pointer <= write_pointer + 1'b1;
        keep_pointer  <= keep_pointer + 1'b1;
        frame_bytes   <= frame_bytes + 1'b1;
      end else if (commit_q || abort_q) begin
        in_frame      <= 1'b0;
        write_pointer <= commit_q && commit_ok ? keep_pointer : frame_base;
      end else if (!in_frame) begin
        write_pointer <= frame_base;
      end
    end

  // The side reset falls on a write_clk edge, but its clear of commit_q and the frame state is not
  // timed, so it also stops the step as a plain input.
  always_ff @(posedge write_clk or negedge write_clear_n)
    if (!write_clear_n) begin
      committed      <= '0;
      committed_gray <= '0;
      frame_base     <= '0;
    end else if (commit_q && commit_ok && write_rst_n) begin
      committed      <= committed + 1'b1;
      committed_gray <= to_gray5(committed + 1'b1);
      frame_base     <= keep_pointer;
    end

  always_ff @(posedge write_clk or negedge write_clear_n)
    if (!write_clear_n) {read_gray_at_write, read_gray_meta} <= '0;
    else                {read_gray_at_write, read_gray_meta} <= {read_gray_meta, read_gray};

  assign released_target = from_gray5(read_gray_at_write);

  always_ff @(posedge write_clk or negedge write_clear_n)
    if (!write_clear_n) begin
      released      <= '0;
      released_base <= '0;
    end else if (released != released_target) begin
      released      <= released + 1'b1;
      released_base <= released_base + (ADDRESS_W + 1)'(lengths[released[3:0]]);
    end

  // READ SIDE

  // Valid and length are registered, and valid stays low in the cycle after a release while the
  // length of the next frame is read.
  logic valid_q;
  assign frame_valid = read_frame_rst_n && valid_q;

  always_ff @(posedge read_clk or negedge read_clear_n)
    if (!read_clear_n) begin
      valid_q      <= 1'b0;
      frame_length <= '0;
    end else begin
      valid_q      <= read_gray != write_gray_at_read && !release_frame;
      frame_length <= lengths[read_count[3:0]];
    end

  always_ff @(posedge read_clk or negedge read_clear_n)
    if (!read_clear_n) {write_gray_at_read, write_gray_meta} <= '0;
    else               {write_gray_at_read, write_gray_meta} <= {write_gray_meta, committed_gray};

  always_ff @(posedge read_clk or negedge read_clear_n)
    if (!read_clear_n) begin
      read_count <= '0;
      read_gray  <= '0;
      read_base  <= '0;
    end else if (release_frame && frame_valid) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray5(read_count + 1'b1);
      read_base  <= read_base + frame_length;
    end

  // The RAM address and the bytes left are counters of their own, so neither an adder nor a
  // compare sits in front of the block RAM. Both are loaded from the start offset once the frame
  // is valid, after a release, a seek or a reset of this side, which keeps every committed frame.
  logic [ADDRESS_W-1:0] fetch_address, fetch_left;
  logic                 address_loaded;

  // The block RAM output goes to a register of its own before it leaves, because its
  // clock-to-output delay left too little of the core cycle for the buffer writes behind the port.
  // The RAM output and that register hold a byte each, and a byte moves on when the one ahead
  // leaves, so the port still gives a byte every cycle.
  logic [7:0] ram_data;
  logic       ram_valid, advance;

  assign advance = ram_valid && (!byte_valid || byte_ready);
  assign fetch   = !seek && !release_frame && address_loaded && (!ram_valid || advance) &&
                   frame_valid && fetch_left != '0;

  always_ff @(posedge read_clk)
    if (fetch) ram_data <= data[fetch_address];

  always_ff @(posedge read_clk)
    if (advance) byte_data <= ram_data;

  always_ff @(posedge read_clk or negedge read_frame_rst_n)
    if (!read_frame_rst_n) begin
      fetch_offset   <= '0;
      fetch_address  <= '0;
      fetch_left     <= '0;
      address_loaded <= 1'b0;
      ram_valid      <= 1'b0;
      byte_valid     <= 1'b0;
    end else if (release_frame || seek) begin
      fetch_offset   <= release_frame ? '0 : seek_offset;
      address_loaded <= 1'b0;
      ram_valid      <= 1'b0;
      byte_valid     <= 1'b0;
    end else begin
      if (!address_loaded) begin
        fetch_address  <= read_base + fetch_offset;
        fetch_left     <= frame_length - fetch_offset;
        address_loaded <= frame_valid;
      end else if (fetch) begin
        fetch_address <= fetch_address + 1'b1;
        fetch_left    <= fetch_left - 1'b1;
      end

      if (fetch)        ram_valid <= 1'b1;
      else if (advance) ram_valid <= 1'b0;

      if (advance)         byte_valid <= 1'b1;
      else if (byte_ready) byte_valid <= 1'b0;
    end

  initial assert (ADDRESS_W >= 8);

  // synthesis translate_off
  // TRANSFERS IN RESET
  // A side's own reset and the clear both stop it. Committed frames outlast a reset of the other
  // side alone, so that reset is not a fault here. Sampled values are used, so a reset that
  // asserts on the clock edge itself counts from the next edge. Icarus 13 has no $sampled, so its
  // runs leave these checks out.
`ifndef __ICARUS__
  always @(posedge write_clk) begin
    if ($sampled(write_valid && write_ready && !(clear_n && write_frame_rst_n)))
      $error("frame_fifo: a byte was taken while the write side was in reset");
    if ($sampled(commit_q && commit_ok && !(clear_n && write_frame_rst_n)))
      $error("frame_fifo: a frame was committed while the write side was in reset");
  end

  always @(posedge read_clk)
    if ($sampled(((byte_valid && byte_ready) || (frame_valid && release_frame)) && !(clear_n && read_frame_rst_n)))
      $error("frame_fifo: a frame was read while the read side was in reset");
`endif
  // synthesis translate_on
endmodule
