// Completion buffer that holds the records of reads in flight until the head read is done.
module completion_buffer
  import seed_pkg::*;
#(
  parameter int WRITERS = LANES + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // RESERVATION
  input  logic                             rsv_valid,
  output logic                             rsv_ready,
  input  logic [7:0]                       rsv_seeds,
  input  logic [3:0]                       rsv_budget,
  input  logic [15:0]                      rsv_batch_seq,
  input  logic                             rsv_last,
  input  logic                             rsv_marker,
  output logic [SLOT_W-1:0]                rsv_base,
  output logic [TAG_W-1:0]                 rsv_tag,

  // RECORD WRITES
  input  logic [WRITERS-1:0]               rec_valid,
  output logic [WRITERS-1:0]               rec_ready,
  input  logic [WRITERS-1:0][SLOT_W-1:0]   rec_slot,
  input  logic [WRITERS-1:0][RECORD_W-1:0] rec_data,
  input  logic [WRITERS-1:0][TAG_W-1:0]    rec_tag,
  input  logic [WRITERS-1:0]               rec_done,

  // HEAD READ
  output logic                             head_complete,
  output logic [SLOT_W-1:0]                head_slot,
  output logic [SLOT_W-1:0]                head_total,
  output logic [3:0]                       head_budget,
  output logic [15:0]                      head_batch_seq,
  output logic                             head_last,
  output logic                             head_marker,
  input  logic                             head_release,
  input  logic [SLOT_W-1:0]                read_slot,
  output logic [RECORD_W-1:0]              read_data,

  output logic                             empty
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int TAGS  = 1 << TAG_W;

  typedef struct packed {
    logic [SLOT_W-1:0] total;
    logic [3:0]        budget;
    logic [15:0]       batch_seq;
    logic              last;
    logic              marker;
  } read_entry_t;

  // Kept in LUT RAM, because the records and the replay ring take all of the collector's EBR.
  (* ram_style = "distributed" *)
  read_entry_t         reads [TAGS];
  logic [7:0]          seeds_done [TAGS];     // free running, mod 256
  logic [7:0]          seeds_target [TAGS];   // seeds_done value at which the read is complete

  // Counts start from any value, since completion compares against a target taken at
  // reservation. The initial values only keep four-state simulation free of X.
  initial
    for (int tag = 0; tag < TAGS; tag++) begin
      seeds_done[tag]   = 8'd0;
      seeds_target[tag] = 8'd0;
    end

  logic running;

  // RESERVATION
  logic [SLOT_W:0]   need;                  // records asked by the waiting reservation
  logic              need_current;
  logic [SLOT_W:0]   free_slots;
  logic [TAG_W:0]    reads_held;
  logic [SLOT_W-1:0] alloc_slot;
  logic [TAG_W-1:0]  alloc_tag, head_tag;
  logic              rsv_taken;

  // The head of the reservation link is registered before the product seeds x B is formed by
  // shifts and adds, and the product is registered again, so the link's buffer read and the adders
  // are not one path. Ready follows valid by two cycles at least, and the head cannot change in
  // between because only a take pops it.
  logic [7:0]      held_seeds;
  logic [3:0]      held_budget;
  logic            held_current;
  logic [SLOT_W:0] product;

  // Two pairs of terms are added side by side, so the product is two adders deep, not three.
  logic [SLOT_W:0] product_low, product_high;

  always_comb begin
    product_low  = (held_budget[0] ? (SLOT_W+1)'(held_seeds) : '0)
                 + (held_budget[1] ? (SLOT_W+1)'(held_seeds) << 1 : '0);
    product_high = (held_budget[2] ? (SLOT_W+1)'(held_seeds) << 2 : '0)
                 + (held_budget[3] ? (SLOT_W+1)'(held_seeds) << 3 : '0);
    product      = product_low + product_high;
  end

  assign rsv_ready = need_current && (need <= free_slots) && (reads_held != (TAG_W+1)'(TAGS));
  assign rsv_taken = rsv_valid && rsv_ready;
  assign rsv_base  = alloc_slot;
  assign rsv_tag   = alloc_tag;

  always_ff @(posedge clk) begin
    held_seeds  <= rsv_seeds;
    held_budget <= rsv_budget;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_current <= 1'b0;
      need         <= '0;
      need_current <= 1'b0;
    end else begin
      held_current <= running && rsv_valid && !rsv_taken;
      need         <= product;
      need_current <= held_current && rsv_valid && !rsv_taken;
    end

  read_entry_t reserved;

  always_comb begin
    reserved.total     = need[SLOT_W-1:0];
    reserved.budget    = rsv_budget;
    reserved.batch_seq = rsv_batch_seq;
    reserved.last      = rsv_last;
    reserved.marker    = rsv_marker;
  end

  always_ff @(posedge clk)
    if (rsv_taken) begin
      reads[alloc_tag]        <= reserved;
      seeds_target[alloc_tag] <= seeds_done[alloc_tag] + rsv_seeds;
    end

  // INPUT REGISTERS
  // Every writer lands in its own register, and the arbiter picks among registers only, so no
  // path runs from a writer through the arbiter into the buffer in one cycle. A register is free
  // again in the cycle it is read out, which allows one record every two cycles per writer.
  logic [WRITERS-1:0]               held, chosen;
  logic [WRITERS-1:0][SLOT_W-1:0]   held_slot;
  logic [WRITERS-1:0][RECORD_W-1:0] held_data;
  logic [WRITERS-1:0][TAG_W-1:0]    held_tag;
  logic [WRITERS-1:0]               held_done;

  assign rec_ready = running ? ~held | chosen : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) held <= '0;
    else        held <= (held & ~chosen) | (rec_valid & rec_ready);

  always_ff @(posedge clk)
    for (int writer = 0; writer < WRITERS; writer++)
      if (rec_valid[writer] && rec_ready[writer]) begin
        held_slot[writer] <= rec_slot[writer];
        held_data[writer] <= rec_data[writer];
        held_tag[writer]  <= rec_tag[writer];
        held_done[writer] <= rec_done[writer];
      end

  // ARBITER
  // Round robin: the lowest candidate above the last choice wins, otherwise the lowest candidate.
  logic [WRITERS-1:0] candidates, above_last, masked, pick;

  assign candidates = held & ~chosen;
  assign masked     = candidates & above_last;

  always_comb
    for (int writer = 0; writer < WRITERS; writer++) begin
      logic masked_below, candidate_below;
      masked_below    = 1'b0;
      candidate_below = 1'b0;
      for (int lower = 0; lower < writer; lower++) begin
        masked_below    |= masked[lower];
        candidate_below |= candidates[lower];
      end
      pick[writer] = (masked != '0) ? masked[writer] && !masked_below : candidates[writer] && !candidate_below;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chosen     <= '0;
      above_last <= '0;
    end else begin
      chosen <= pick;
      if (pick != '0) above_last <= ~((pick << 1) - 1'b1);
    end

  // WRITE STAGE
  logic                write_valid, write_done;
  logic [SLOT_W-1:0]   write_slot;
  logic [RECORD_W-1:0] write_data;
  logic [TAG_W-1:0]    write_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_done  <= 1'b0;
    end else begin
      write_valid <= chosen != '0;
      write_done  <= (chosen & held_done) != '0;
    end

  always_ff @(posedge clk) begin
    logic [SLOT_W-1:0]   slot;
    logic [RECORD_W-1:0] data;
    logic [TAG_W-1:0]    tag;
    slot = '0;
    data = '0;
    tag  = '0;
    for (int writer = 0; writer < WRITERS; writer++) begin
      slot |= held_slot[writer] & {SLOT_W{chosen[writer]}};
      data |= held_data[writer] & {RECORD_W{chosen[writer]}};
      tag  |= held_tag[writer] & {TAG_W{chosen[writer]}};
    end
    write_slot <= slot;
    write_data <= data;
    write_tag  <= tag;
  end

  // RECORDS
  // One 9-bit column per record byte fills one EBR in 2,048 x 9 mode, so no read mux follows
  // the EBR outputs.
  for (genvar column = 0; column < RECORD_W / 9; column++) begin : columns
    logic [8:0] records [SLOTS];

    always_ff @(posedge clk)
      if (write_valid) records[write_slot] <= write_data[9*column +: 9];

    always_ff @(posedge clk)
      read_data[9*column +: 9] <= records[read_slot];
  end

  always_ff @(posedge clk)
    if (write_done) seeds_done[write_tag] <= seeds_done[write_tag] + 8'd1;


  // HEAD
  read_entry_t head_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running       <= 1'b0;
      free_slots    <= (SLOT_W+1)'(SLOTS);
      reads_held    <= '0;
      alloc_slot    <= '0;
      alloc_tag     <= '0;
      head_tag      <= '0;
      head_slot     <= '0;
      head_complete <= 1'b0;
      head_entry    <= '0;
    end else begin
      running <= 1'b1;

      free_slots <= free_slots - (rsv_taken ? need : '0)
                  + (head_release ? {1'b0, head_entry.total} : '0);
      reads_held <= reads_held + (TAG_W+1)'(rsv_taken) - (TAG_W+1)'(head_release);

      if (rsv_taken) begin
        alloc_slot <= alloc_slot + need[SLOT_W-1:0];
        alloc_tag  <= alloc_tag + 1'b1;
      end

      if (head_release) begin
        head_tag  <= head_tag + 1'b1;
        head_slot <= head_slot + head_entry.total;
      end

      head_entry    <= reads[head_tag];
      head_complete <= reads_held != '0 && !head_release
                       && seeds_done[head_tag] == seeds_target[head_tag];
    end

  assign head_total     = head_entry.total;
  assign head_budget    = head_entry.budget;
  assign head_batch_seq = head_entry.batch_seq;
  assign head_last      = head_entry.last;
  assign head_marker    = head_entry.marker;

  assign empty = reads_held == '0;

endmodule
