// Batch buffer of eight slots, each with the settings its batch was taken with.
module batch_buffer
  import seed_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FILL
  input  logic        write_enable,
  input  logic [10:0] write_offset,
  input  logic [7:0]  write_data,
  input  logic        take,
  input  logic [10:0] take_length,
  input  logic [5:0]  seed_length,
  input  logic [7:0]  stride,
  input  logic [3:0]  budget,
  input  logic        mismatch,
  input  logic        locate,
  output logic        full,
  output logic        empty,
  output logic [15:0] batch_limit,
  output logic        limit_grew,                // one-cycle pulse

  // BATCH STREAM
  output logic        batch_valid,
  input  logic        batch_ready,
  output logic [7:0]  batch_data,
  output logic        batch_last,
  output logic [5:0]  batch_length,
  output logic [7:0]  batch_stride,
  output logic [3:0]  batch_budget,
  output logic        batch_mismatch,
  output logic        batch_locate
);
  localparam int SLOTS = BATCH_SLOTS;

  typedef struct packed {
    logic [10:0] length;
    logic [5:0]  seed_length;
    logic [7:0]  stride;
    logic [3:0]  budget;
    logic        mismatch;
    logic        locate;
  } slot_t;

  logic [7:0]  memory [SLOTS * 2048];
  slot_t       slots [SLOTS];

  logic [15:0] taken, freed;                     // batches since the link start
  logic [3:0]  held;                             // slots in use
  logic [2:0]  fill_slot, read_slot;
  slot_t       current;
  logic        settled, slot_empty;

  assign fill_slot   = taken[2:0];
  assign read_slot   = freed[2:0];
  assign slot_empty  = held == 4'd0;
  assign full        = held == 4'(SLOTS);
  assign batch_limit = freed + 16'(SLOTS);

  // FILL
  always_ff @(posedge clk)
    if (write_enable) memory[{fill_slot, write_offset}] <= write_data;

  always_ff @(posedge clk)
    if (take) slots[fill_slot] <= '{take_length, seed_length, stride, budget, mismatch, locate};

  // STREAM
  // The block RAM read register feeds an output skid stage, so the RAM's long clock-to-output
  // delay and batch_ready each end at a fabric register.
  logic        stage_valid, stage_ready, stage_last;
  logic [7:0]  stage_data;
  logic [10:0] fetch_offset;
  logic        fetch, finish;

  assign finish = stage_valid && stage_ready && stage_last;
  // The slot being read is registered, and settled keeps the stream still for the cycle in which
  // it follows a new slot.
  assign fetch  = settled && !finish && (!stage_valid || stage_ready) && fetch_offset < current.length;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current <= '0;
      settled <= 1'b0;
    end else begin
      current <= slots[read_slot];
      settled <= !slot_empty && !finish;
    end

  always_ff @(posedge clk)
    if (fetch) stage_data <= memory[{read_slot, fetch_offset}];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taken        <= '0;
      freed        <= '0;
      held         <= '0;
      fetch_offset <= '0;
      stage_valid  <= 1'b0;
      stage_last   <= 1'b0;
      limit_grew   <= 1'b0;
    end else begin
      taken      <= taken + 16'(take);
      held       <= held + 4'(take) - 4'(finish);
      limit_grew <= finish;
      if (finish) begin
        freed        <= freed + 1'b1;
        fetch_offset <= '0;
        stage_valid  <= 1'b0;
      end else if (fetch) begin
        fetch_offset <= fetch_offset + 1'b1;
        stage_valid  <= 1'b1;
        stage_last   <= fetch_offset == current.length - 1'b1;
      end else if (stage_ready) begin
        stage_valid  <= 1'b0;
      end
    end

  // OUTPUT STAGE
  typedef struct packed {
    logic [7:0] data;
    logic       last;
    logic [5:0] seed_length;
    logic [7:0] stride;
    logic [3:0] budget;
    logic       mismatch;
    logic       locate;
  } byte_t;

  byte_t staged, spare, presented;
  logic  spare_valid, output_free, stage_fire;

  always_comb begin
    staged.data        = stage_data;
    staged.last        = stage_last;
    staged.seed_length = current.seed_length;
    staged.stride      = current.stride;
    staged.budget      = current.budget;
    staged.mismatch    = current.mismatch;
    staged.locate      = current.locate;
  end

  assign stage_ready = !spare_valid;
  assign stage_fire  = stage_valid && stage_ready;
  assign output_free = !batch_valid || batch_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      batch_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_free) batch_valid <= spare_valid || stage_fire;
      if (output_free) spare_valid <= 1'b0;
      else if (stage_fire) spare_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (stage_fire && !output_free) spare <= staged;

  always_ff @(posedge clk)
    if (output_free) presented <= spare_valid ? spare : staged;

  // A batch still in the output stage keeps the buffer from reading empty.
  assign empty          = slot_empty && !batch_valid && !spare_valid;
  assign batch_data     = presented.data;
  assign batch_last     = presented.last;
  assign batch_length   = presented.seed_length;
  assign batch_stride   = presented.stride;
  assign batch_budget   = presented.budget;
  assign batch_mismatch = presented.mismatch;
  assign batch_locate   = presented.locate;
endmodule
