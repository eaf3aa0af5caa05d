// Replay ring that cuts finished records into result frames and keeps them until acknowledged.
module replay_ring
  import seed_pkg::*;
#(
  parameter int RING_W  = 12,              // 4,096 records
  parameter int FRAME_W = 6                // 64 frames outstanding
) (
  input  logic                clk,
  input  logic                rst_n,

  // RECORDS IN
  input  logic                push_valid,
  input  logic [RECORD_W-1:0] push_data,
  input  logic [15:0]         push_batch_seq,
  input  logic                end_valid,
  input  logic [15:0]         end_batch_seq,
  output logic [RING_W:0]     ring_free,
  output logic [FRAME_W:0]    frame_free,

  // RESULT STREAM
  output logic                result_valid,
  input  logic                result_ready,
  output logic [7:0]          result_data,
  output logic                result_last,
  input  logic                ack_valid,
  input  logic [15:0]         ack_seq,
  input  logic                ack_resend,
  output logic [15:0]         result_next,
  output logic [15:0]         result_oldest,
  input  logic [31:0]         replay_timeout,
  output logic                result_resent,

  output logic                idle
);

  localparam int RING   = 1 << RING_W;
  localparam int FRAMES = 1 << FRAME_W;
  localparam logic [7:0] FRAME_RECORDS = 8'(RESULT_RECORDS_PER_FRAME);

  typedef struct packed {
    logic [15:0]       batch_seq;
    logic [7:0]        count;
    logic [RING_W-1:0] start;
  } frame_t;

  // The frame table is kept out of block RAM, because the ring and the completion buffer already
  // take the collector's 24 EBR.
  (* ram_style = "distributed" *)
  frame_t              frames [FRAMES];
  (* ram_style = "distributed" *)
  logic [7:0]          frame_counts [FRAMES];   // copy of the counts for the retire step

  // SEQUENCE NUMBERS
  logic [15:0] closed;                     // frames closed so far
  logic [15:0] retired;                    // frames whose ring space is free again
  logic [15:0] acked;                      // next frame the host expects
  logic [15:0] fresh;                      // next frame to be sent for the first time
  logic [15:0] send_seq;

  assign result_next   = fresh;
  assign result_oldest = acked;

  // FRAME CUTTING
  logic [RING_W-1:0] write_pointer;
  logic [RING_W-1:0] open_start;
  logic [7:0]        open_count;
  logic              close_full, close_frame;
  frame_t            closing;

  assign close_full  = push_valid && open_count == FRAME_RECORDS;
  assign close_frame = close_full || end_valid;

  always_comb begin
    closing.batch_seq = end_valid ? end_batch_seq : push_batch_seq;
    closing.count     = open_count;
    closing.start     = open_start;
  end

  always_ff @(posedge clk)
    if (close_frame) begin
      frames[closed[FRAME_W-1:0]]       <= closing;
      frame_counts[closed[FRAME_W-1:0]] <= closing.count;
    end

  // SENDER STATE
  typedef enum logic [1:0] {SEND_IDLE, SEND_FETCH, SEND_BYTES} send_state_t;

  send_state_t send_state;
  logic        sender_fetch;
  logic        resend_pending, resend_requested;
  logic        rewind, catch_up;

  // A host's resend request goes ahead of new frames. A time-out resend waits until no new frame
  // is waiting, so a time-out shorter than a frame cannot keep new frames from leaving.
  assign rewind   = send_state == SEND_IDLE && resend_pending && (resend_requested || send_seq == closed);
  assign catch_up = send_state == SEND_IDLE && !rewind && send_seq != acked
                    && send_seq - acked >= 16'h8000;
  assign sender_fetch = send_state == SEND_IDLE && !rewind && !catch_up
                        && send_seq != closed;

  // FRAME TABLE READ
  // The sender and the retire step each read the table every cycle at their own sequence number,
  // so the read addresses come straight from registers. A frame is never retired while it is
  // being sent, so its records cannot be overwritten under it.
  logic   retire_issue, retire_apply;
  frame_t     frame_read;
  logic [7:0] retire_count;

  assign retire_issue = retired != acked && !retire_apply
                        && !(send_state != SEND_IDLE && send_seq == retired);

  always_ff @(posedge clk) begin
    frame_read  <= frames[send_seq[FRAME_W-1:0]];
    retire_count <= frame_counts[retired[FRAME_W-1:0]];
  end

  // ACKNOWLEDGEMENTS
  // Acknowledgements are registered on entry, which delays them by a cycle and keeps the host
  // port's logic out of the sequence arithmetic.
  logic        ack_taken, resend_taken;
  logic [15:0] ack_number;
  logic        ack_sent;                 // ack_number is not beyond the frames sent
  logic [15:0] ack_span;
  logic        ack_advance;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ack_taken    <= 1'b0;
      resend_taken <= 1'b0;
    end else begin
      ack_taken    <= ack_valid;
      resend_taken <= ack_valid && ack_resend;
    end

  // The bound against sent frames is taken on entry. fresh only grows meanwhile, so the bound
  // can only be stricter than the current one.
  always_ff @(posedge clk) begin
    ack_number <= ack_seq;
    ack_sent   <= !(16'(fresh - ack_seq) >= 16'h8000);
  end

  assign ack_span    = ack_number - acked;
  assign ack_advance = ack_taken && ack_sent && ack_span != 16'd0 && !ack_span[15];

  // REPLAY TIMER
  // The restart is registered, so the 32-bit timer reloads one cycle after its cause.
  logic [31:0] timer;                      // counts down from the timeout
  logic        timeout_zero;
  logic        timer_expired, timer_fire, timer_restart, outstanding;

  assign outstanding = fresh != acked;
  assign timer_fire  = timer_expired && outstanding && !ack_advance;

  // BYTE SERIALIZER
  logic [95:0]         out_shift;
  logic [3:0]          bytes_left;         // of the header or record in out_shift
  logic [7:0]          records_left;       // not yet loaded into out_shift
  logic [7:0]          fetch_left;         // not yet read from the ring
  logic [RING_W-1:0]   read_pointer;
  logic [RECORD_W-1:0] ring_read;        // EBR outputs
  logic [RECORD_W-1:0] ring_word;        // next record, registered behind the EBR read mux
  logic                landing;          // ring_read holds a fetched record
  logic                next_valid;       // ring_word holds the next record
  logic                transfer, unit_end, load_next, ring_fetch, frame_end;
  logic [10:0]         payload_length;

  assign result_valid = send_state == SEND_BYTES && bytes_left != 4'd0;
  assign result_data  = out_shift[7:0];
  assign result_last  = bytes_left == 4'd1 && records_left == 8'd0;
  assign transfer     = result_valid && result_ready;
  assign unit_end     = transfer && bytes_left == 4'd1;
  assign frame_end    = unit_end && records_left == 8'd0;
  assign load_next    = send_state == SEND_BYTES && next_valid && records_left != 8'd0
                        && (bytes_left == 4'd0 || unit_end);
  assign ring_fetch   = send_state == SEND_BYTES && fetch_left != 8'd0 && !next_valid && !landing;

  assign payload_length = 11'd12 + {frame_read.count, 3'b000} + 11'(frame_read.count);

  // RING
  // The ring is built from 9-bit columns, one per record byte, so each column maps to EBR in
  // 2,048 x 9 mode and the read mux behind the EBR outputs stays at two inputs.
  for (genvar column = 0; column < RECORD_W / 9; column++) begin : columns
    logic [8:0] ring [RING];

    always_ff @(posedge clk)
      if (push_valid) ring[write_pointer] <= push_data[9*column +: 9];

    always_ff @(posedge clk)
      if (ring_fetch) ring_read[9*column +: 9] <= ring[read_pointer];
  end

  // A record takes nine cycles to send and its successor three to fetch, so one record in flight
  // keeps the byte stream without gaps.
  always_ff @(posedge clk)
    if (landing) ring_word <= ring_read;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer  <= '0;
      open_start     <= '0;
      open_count     <= '0;
      ring_free      <= (RING_W+1)'(RING);
      frame_free     <= (FRAME_W+1)'(FRAMES);
      closed         <= '0;
      retired        <= '0;
      acked          <= '0;
      fresh          <= '0;
      send_seq       <= '0;
      send_state     <= SEND_IDLE;
      resend_pending <= 1'b0;
      resend_requested <= 1'b0;
      retire_apply   <= 1'b0;
      timer          <= '0;
      timeout_zero   <= 1'b1;
      timer_expired  <= 1'b0;
      timer_restart  <= 1'b1;
      out_shift      <= '0;
      bytes_left     <= '0;
      records_left   <= '0;
      fetch_left     <= '0;
      read_pointer   <= '0;
      next_valid     <= 1'b0;
      landing        <= 1'b0;
      result_resent  <= 1'b0;
    end else begin
      // cutting
      if (push_valid) write_pointer <= write_pointer + 1'b1;
      if (close_frame) closed <= closed + 16'd1;
      if (end_valid) begin
        open_start <= write_pointer;
        open_count <= '0;
      end else if (close_full) begin
        open_start <= write_pointer;
        open_count <= 8'd1;
      end else if (push_valid) begin
        open_count <= open_count + 8'd1;
      end

      // retiring
      retire_apply <= retire_issue;
      if (retire_apply) retired <= retired + 16'd1;
      ring_free  <= ring_free - (RING_W+1)'(push_valid)
                  + (retire_apply ? (RING_W+1)'(retire_count) : '0);
      frame_free <= frame_free - (FRAME_W+1)'(close_frame) + (FRAME_W+1)'(retire_apply);

      // acknowledgements and replay
      if (ack_advance) acked <= ack_number;
      if (resend_taken || timer_fire) resend_pending <= 1'b1;
      else if (rewind)                resend_pending <= 1'b0;
      if (resend_taken)               resend_requested <= 1'b1;
      else if (rewind)                resend_requested <= 1'b0;

      // A timeout of zero holds the timer at zero, so it never fires and keeps no old count, and
      // the restart of the cycle after the zero loads the next value. The zero is seen one cycle
      // after the register, as if the write had come a cycle later. Any other new value leaves a
      // running timer with the value it was loaded with, because a timer stands at zero only
      // while the timeout is zero. The timer also waits while frames are being resent, so a
      // timeout shorter than the resend itself cannot keep the sender from new frames.
      timeout_zero  <= replay_timeout == 32'd0;
      timer_restart <= !outstanding || ack_advance || timer_fire || send_seq != fresh || timeout_zero;
      if (timer_restart)        timer <= replay_timeout;
      else if (timer != 32'd0)  timer <= timer - 32'd1;
      timer_expired <= !timer_restart && !timeout_zero && timer == 32'd1;

      // sending
      result_resent <= 1'b0;
      unique case (send_state)
        SEND_IDLE:
          if (rewind || catch_up) send_seq   <= acked;
          else if (sender_fetch)  send_state <= SEND_FETCH;

        SEND_FETCH: begin
          out_shift     <= {16'd0, frame_read.batch_seq, 8'd0, frame_read.count, send_seq,
                            5'd0, payload_length, 8'd0, TYPE_RESULT};
          bytes_left    <= 4'd12;
          records_left  <= frame_read.count;
          fetch_left    <= frame_read.count;
          read_pointer  <= frame_read.start;
          result_resent <= send_seq != fresh;
          send_state    <= SEND_BYTES;
        end

        SEND_BYTES: begin
          if (ring_fetch) begin
            read_pointer <= read_pointer + 1'b1;
            fetch_left   <= fetch_left - 8'd1;
          end
          landing <= ring_fetch;
          if (landing)        next_valid <= 1'b1;
          else if (load_next) next_valid <= 1'b0;

          if (load_next) begin
            out_shift[RECORD_W-1:0] <= ring_word;
            bytes_left              <= 4'd9;
            records_left            <= records_left - 8'd1;
          end else if (transfer) begin
            out_shift  <= out_shift >> 8;
            bytes_left <= bytes_left - 4'd1;
          end

          if (frame_end) begin
            send_seq   <= send_seq + 16'd1;
            if (send_seq == fresh) fresh <= fresh + 16'd1;
            send_state <= SEND_IDLE;
          end
        end

        default: send_state <= SEND_IDLE;
      endcase
    end

  // Frames sent but not yet acknowledged do not count, so a mode change need not wait for the host.
  assign idle = fresh == closed;

endmodule
