// Result collector that returns the records of finished reads in read order as result frames.
module collector
  import seed_pkg::*;
#(
  parameter int WRITERS = 5
) (
  input  logic                             clk,
  // rst_n leaves its reset_sync on a clk edge, so the check below may sample it.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // RESERVATION
  input  logic                             rsv_valid,
  output logic                             rsv_ready,
  input  logic [7:0]                       rsv_seeds,
  input  logic [3:0]                       rsv_budget,
  input  logic [15:0]                      rsv_batch_seq,
  input  logic [7:0]                       rsv_read,
  input  logic                             rsv_last,
  input  logic                             rsv_marker,
  output logic [10:0]                      rsv_base,
  output logic [5:0]                       rsv_tag,

  // RECORD WRITES
  input  logic [WRITERS-1:0]               rec_valid,
  output logic [WRITERS-1:0]               rec_ready,
  input  logic [WRITERS-1:0][10:0]         rec_slot,
  input  logic [WRITERS-1:0][71:0]         rec_data,
  input  logic [WRITERS-1:0][5:0]          rec_tag,
  input  logic [WRITERS-1:0]               rec_done,

  // RESULT FRAMES
  output logic                             result_valid,
  input  logic                             result_ready,
  output logic [7:0]                       result_data,
  output logic                             result_last,
  input  logic                             ack_valid,
  input  logic [15:0]                      ack_seq,
  input  logic                             ack_resend,
  output logic [15:0]                      result_next,
  output logic [15:0]                      result_oldest,
  input  logic [31:0]                      replay_timeout,

  output logic                             result_resent,
  output logic                             read_done,
  output logic                             idle
);

  localparam int RING_W  = 12;
  // 64 frames outstanding keep the ring record-bound when batches average six reads or more at
  // the rated point (three with locate), and a larger frame table would not fit the LUT budget.
  localparam int FRAME_W = 6;

  // A read of up to 1,936 records closes at most 13 full frames and the batch end one more.
  localparam int FRAME_MARGIN = 16;

  // COMPLETION BUFFER
  logic                head_complete, head_last, head_marker, head_release;
  logic [SLOT_W-1:0]   head_slot, head_total;
  logic [3:0]          head_budget;
  logic [15:0]         head_batch_seq;
  logic [SLOT_W-1:0]   read_slot;
  logic [RECORD_W-1:0] read_data;
  logic                buffer_empty;

  completion_buffer #(.WRITERS(WRITERS)) buffer (
    .clk, .rst_n,
    .rsv_valid, .rsv_ready, .rsv_seeds, .rsv_budget, .rsv_batch_seq, .rsv_last, .rsv_marker,
    .rsv_base, .rsv_tag,
    .rec_valid, .rec_ready, .rec_slot, .rec_data, .rec_tag, .rec_done,
    .head_complete, .head_slot, .head_total, .head_budget, .head_batch_seq, .head_last,
    .head_marker, .head_release, .read_slot, .read_data,
    .empty(buffer_empty)
  );

  // The read index travels inside every record, so the reservation copy is not kept.
  logic unused_read;
  assign unused_read = ^rsv_read;

  // REPLAY RING
  logic                push_valid, end_valid;
  logic [RING_W:0]     ring_free;
  logic [FRAME_W:0]    frame_free;
  logic                ring_idle;
  logic [RECORD_W-1:0] record, pushed;

  replay_ring #(.RING_W(RING_W), .FRAME_W(FRAME_W)) replay (
    .clk, .rst_n,
    .push_valid, .push_data(pushed), .push_batch_seq(head_batch_seq),
    .end_valid, .end_batch_seq(head_batch_seq),
    .ring_free, .frame_free,
    .result_valid, .result_ready, .result_data, .result_last,
    .ack_valid, .ack_seq, .ack_resend, .result_next, .result_oldest, .replay_timeout,
    .result_resent,
    .idle(ring_idle)
  );

  // FRAMER
  // Each seed is walked from its header, which gives the number of variant records that follow.
  // Only those records are pushed, so unused slots of the budget never reach a frame. The buffer
  // is read every cycle and its data registered once more before use, because the EBR output
  // alone leaves no time for the decision on the following count.
  typedef enum logic [2:0] {WAIT, SEED, GAP, HEADER, VARIANT, FINISH} framer_state_t;

  framer_state_t       state;
  logic [SLOT_W-1:0]   seed_slot;         // header slot of the current seed
  logic [SLOT_W-1:0]   variant_slot;      // next slot to read ahead
  logic [SLOT_W-1:0]   slots_left;        // reserved slots of the read not yet walked
  logic [2:0]          variants_left;
  logic [2:0]          following;
  logic [3:0]          following_limit;
  logic                room;

  // A header's following count is clamped at B - 1, so a writer that sends a larger one cannot
  // make the framer walk into the slots of the next seed. The pushed header carries the clamped
  // count, so the frame stays parseable.
  assign following_limit = head_budget - 4'd1;
  assign following       = {1'b0, record[69:67]} > following_limit ? following_limit[2:0] : record[69:67];
  assign pushed          = state == HEADER ? {record[71:70], following, record[66:0]} : record;
  assign room      = ring_free >= (RING_W+1)'(head_total)
                     && frame_free >= (FRAME_W+1)'(FRAME_MARGIN);

  // The read address is a register, loaded with the slot that the next state reads, because the
  // buffer's block RAMs lie across the die and the adders left no time for the route to them.
  // It holds what a decode of the present state would give: seed + 1 in GAP, seed + 2 in HEADER,
  // the variant slot in VARIANT and the seed slot otherwise.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_slot <= '0;
    else
      unique case (state)
        WAIT:    read_slot <= head_complete && room ? head_slot : seed_slot;
        SEED:    read_slot <= slots_left == '0 ? seed_slot : seed_slot + SLOT_W'(1);
        GAP:     read_slot <= seed_slot + SLOT_W'(2);
        HEADER:  read_slot <= following == 3'd0 ? seed_slot + SLOT_W'(head_budget) : seed_slot + SLOT_W'(3);
        VARIANT: read_slot <= variants_left == 3'd1 ? seed_slot + SLOT_W'(head_budget) : variant_slot + SLOT_W'(1);
        default: read_slot <= seed_slot;
      endcase

  // synthesis translate_off
  logic [SLOT_W-1:0] decoded_slot;

  always_comb
    unique case (state)
      GAP:     decoded_slot = seed_slot + SLOT_W'(1);
      HEADER:  decoded_slot = seed_slot + SLOT_W'(2);
      VARIANT: decoded_slot = variant_slot;
      default: decoded_slot = seed_slot;
    endcase

  always_ff @(posedge clk)
    if (rst_n && read_slot != decoded_slot)
      $error("collector: read slot %0d in state %0d, the state's slot is %0d", read_slot, state, decoded_slot);
  // synthesis translate_on

  always_ff @(posedge clk)
    record <= read_data;

  assign push_valid   = state == HEADER || state == VARIANT;
  assign end_valid    = state == FINISH && head_last;
  assign head_release = state == FINISH;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= WAIT;
      seed_slot     <= '0;
      variant_slot  <= '0;
      slots_left    <= '0;
      variants_left <= '0;
      read_done     <= 1'b0;
    end else begin
      read_done <= head_release && !head_marker;

      unique case (state)
        WAIT:
          if (head_complete && room) begin
            seed_slot  <= head_slot;
            slots_left <= head_total;
            state      <= SEED;
          end

        SEED:
          if (slots_left == '0) state <= FINISH;
          else                  state <= GAP;

        GAP:
          state <= HEADER;

        HEADER: begin
          variants_left <= following;
          variant_slot  <= seed_slot + SLOT_W'(3);
          if (following == 3'd0) begin
            seed_slot  <= seed_slot + SLOT_W'(head_budget);
            slots_left <= slots_left - SLOT_W'(head_budget);
            state      <= SEED;
          end else begin
            state <= VARIANT;
          end
        end

        VARIANT: begin
          variants_left <= variants_left - 3'd1;
          variant_slot  <= variant_slot + SLOT_W'(1);
          if (variants_left == 3'd1) begin
            seed_slot  <= seed_slot + SLOT_W'(head_budget);
            slots_left <= slots_left - SLOT_W'(head_budget);
            state      <= SEED;
          end
        end

        FINISH:
          state <= WAIT;

        default: state <= WAIT;
      endcase
    end

  assign idle = buffer_empty && state == WAIT && ring_idle;

endmodule
