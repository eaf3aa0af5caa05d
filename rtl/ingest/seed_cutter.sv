// Parses read batches, reserves result space per read and cuts the reads into seeds.
module seed_cutter
  import seed_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // BATCH STREAM
  input  logic                      batch_valid,
  output logic                      batch_ready,
  input  logic [7:0]                batch_data,
  input  logic                      batch_last,
  input  logic [5:0]                batch_length,
  input  logic [7:0]                batch_stride,
  input  logic [3:0]                batch_budget,
  input  logic                      batch_mismatch,
  input  logic                      batch_locate,

  // RESERVATION AND GRANT
  output logic                      rsv_valid,          // only while rsv_ready
  input  logic                      rsv_ready,
  output logic [7:0]                rsv_seeds,
  output logic [3:0]                rsv_budget,
  output logic [15:0]               rsv_batch_seq,
  output logic [7:0]                rsv_read,
  output logic                      rsv_last,
  output logic                      rsv_marker,
  input  logic                      grant_valid,        // one per reservation, in order
  input  logic [SLOT_W-1:0]         grant_base,
  input  logic [TAG_W-1:0]          grant_tag,

  // SEED DISPATCH
  output logic [LANES-1:0]          seed_valid,
  input  logic [LANES-1:0]          seed_ready,
  output logic [2*MAX_SEED-1:0]     seed_forward,
  output logic [2*MAX_SEED-1:0]     seed_reverse,
  output logic [5:0]                seed_length,
  output logic [3:0]                seed_budget,
  output logic                      seed_mismatch,
  output logic [SLOT_W-1:0]         seed_slot,
  output logic [TAG_W-1:0]          seed_tag,
  output logic [7:0]                seed_index,
  output logic [7:0]                seed_read,
  output logic                      seed_locate,

  // AMBIGUOUS HEADERS
  output logic                      rec_valid,
  input  logic                      rec_ready,
  output logic [SLOT_W-1:0]         rec_slot,
  output logic [RECORD_W-1:0]       rec_data,
  output logic [TAG_W-1:0]          rec_tag,
  output logic                      rec_done,

  output logic                      idle
);

  typedef enum logic [2:0] {
    HEADER, LENGTH, DIVIDE, RESERVE, GRANT, BASES, MARKER, TRAILER
  } state_t;

  state_t            state;
  logic              running;
  logic [2:0]        header_count;
  logic              ended;              // last byte of the batch taken
  logic              grant_owed;         // a reservation was sent and its grant has not arrived

  // BATCH SETTINGS
  logic [5:0]        length_setting;
  logic [7:0]        stride_setting;
  logic [3:0]        budget_setting;
  logic              mismatch_setting;
  logic              locate_setting;
  logic [15:0]       batch_seq;
  logic [15:0]       reads_left;

  // READ
  logic [7:0]        read_index;
  logic [7:0]        read_length;
  logic [7:0]        seed_total;
  logic [7:0]        dividend;
  logic [7:0]        remainder;
  logic [3:0]        divide_steps;
  logic [SLOT_W-1:0] slot;
  logic [TAG_W-1:0]  tag;

  // WINDOW
  logic [7:0]        bases_in;
  logic              high_nibble;
  logic [8:0]        next_end;           // bases_in value at which the next seed is complete
  logic [7:0]        seed_number;
  logic [2*MAX_SEED-1:0] forward;
  logic [2*MAX_SEED-1:0] reverse;
  logic [5:0]        clean_run;          // bases since the last N, saturating
  logic              pending;
  logic              ambiguous;

  // BYTE SOURCE
  // Once the last byte is taken, a batch that ended early is completed from here: missing header
  // bytes and read lengths read as 0 and missing bases as N. The host port drops such batches, so
  // this only keeps every reservation matched by its seeds.
  logic       byte_present;
  logic [7:0] byte_value;
  logic       want_byte;
  logic       byte_taken;

  assign byte_present = ended || batch_valid;
  assign byte_value   = !ended ? batch_data : (state == BASES) ? 8'hFF : 8'h00;
  assign batch_ready  = running && want_byte && !ended;
  assign byte_taken   = running && want_byte && byte_present;

  // BASE DECODE
  logic [3:0] nibble;
  logic [1:0] base;
  logic       base_is_n;
  logic       read_complete;
  logic       shift;
  logic [5:0] clean_next;
  logic       seed_taken;

  assign nibble        = high_nibble ? byte_value[7:4] : byte_value[3:0];
  assign base          = nibble[1:0];
  assign base_is_n     = nibble[3] | nibble[2];
  assign read_complete = bases_in == read_length;
  assign shift         = state == BASES && !pending && !read_complete && byte_present;
  assign clean_next    = base_is_n ? 6'd0 : (clean_run == 6'd63) ? clean_run : clean_run + 6'd1;

  always_comb begin
    unique case (state)
      HEADER, LENGTH, TRAILER: want_byte = 1'b1;
      BASES:   want_byte = !pending && !read_complete && (high_nibble || bases_in + 8'd1 == read_length);
      default: want_byte = 1'b0;
    endcase
  end

  // DIVIDER STEP
  logic [8:0] trial;
  logic [7:0] trial_less;
  logic       fits;

  assign trial      = {remainder, dividend[7]};
  assign trial_less = trial[7:0] - stride_setting;
  assign fits       = trial >= {1'b0, stride_setting};

  // CONTROL
  // A marker's grant carries nothing the cutter needs, so the cutter moves on after sending it and
  // waits for that grant only before its next reservation.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           grant_owed <= 1'b0;
    else if (rsv_valid)   grant_owed <= 1'b1;
    else if (grant_valid) grant_owed <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running          <= 1'b0;
      state            <= HEADER;
      header_count     <= '0;
      ended            <= 1'b0;
      length_setting   <= 6'd20;
      stride_setting   <= 8'd10;
      budget_setting   <= 4'd4;
      mismatch_setting <= 1'b0;
      locate_setting   <= 1'b0;
      batch_seq        <= '0;
      reads_left       <= '0;
      read_index       <= '0;
      read_length      <= '0;
      seed_total       <= '0;
      dividend         <= '0;
      remainder        <= '0;
      divide_steps     <= '0;
      slot             <= '0;
      tag              <= '0;
      bases_in         <= '0;
      high_nibble      <= 1'b0;
      next_end         <= '0;
      seed_number      <= '0;
      clean_run        <= '0;
      pending          <= 1'b0;
      ambiguous        <= 1'b0;
    end else begin
      running <= 1'b1;
      if (batch_ready && batch_valid && batch_last) ended <= 1'b1;

      unique case (state)
        HEADER:
          if (byte_taken) begin
            header_count <= header_count + 3'd1;
            unique case (header_count)
              3'd0: begin
                length_setting   <= batch_length;
                stride_setting   <= batch_stride;
                budget_setting   <= batch_budget;
                mismatch_setting <= batch_mismatch;
                locate_setting   <= batch_locate;
              end
              3'd4: batch_seq[7:0]   <= byte_value;
              3'd5: batch_seq[15:8]  <= byte_value;
              3'd6: reads_left[7:0]  <= byte_value;
              3'd7: reads_left[15:8] <= byte_value;
              default: ;
            endcase
            if (header_count == 3'd7) begin
              read_index <= '0;
              if ({byte_value, reads_left[7:0]} == 16'd0) state <= MARKER;
              else                                         state <= LENGTH;
            end
          end

        LENGTH:
          if (byte_taken) begin
            read_length <= byte_value;
            if (byte_value < {2'b00, length_setting}) begin
              seed_total <= '0;
              state      <= RESERVE;
            end else begin
              dividend     <= byte_value - {2'b00, length_setting};
              remainder    <= '0;
              seed_total   <= '0;
              divide_steps <= 4'd8;
              state        <= DIVIDE;
            end
          end

        // Restoring division, one quotient bit a cycle, then one seed more than the quotient.
        DIVIDE: begin
          dividend     <= {dividend[6:0], 1'b0};
          remainder    <= fits ? trial_less : trial[7:0];
          divide_steps <= divide_steps - 4'd1;
          if (divide_steps == 4'd1) begin
            seed_total <= {seed_total[6:0], fits} + 8'd1;
            state      <= RESERVE;
          end else begin
            seed_total <= {seed_total[6:0], fits};
          end
        end

        RESERVE:
          if (rsv_valid) state <= GRANT;

        GRANT:
          if (grant_valid) begin
            slot        <= grant_base;
            tag         <= grant_tag;
            bases_in    <= '0;
            high_nibble <= 1'b0;
            next_end    <= {3'b000, length_setting};
            seed_number <= '0;
            clean_run   <= '0;
            state       <= BASES;
          end

        BASES: begin
          if (shift) begin
            bases_in    <= bases_in + 8'd1;
            high_nibble <= !high_nibble;
            clean_run   <= clean_next;
            if ({1'b0, bases_in} + 9'd1 == next_end) begin
              pending   <= 1'b1;
              ambiguous <= clean_next < length_setting;
            end
          end

          if (seed_taken) begin
            pending     <= 1'b0;
            seed_number <= seed_number + 8'd1;
            slot        <= slot + SLOT_W'(budget_setting);
            next_end    <= next_end + {1'b0, stride_setting};
          end

          if (!pending && read_complete) begin
            read_index <= read_index + 8'd1;
            reads_left <= reads_left - 16'd1;
            if (reads_left == 16'd1) state <= TRAILER;
            else                     state <= LENGTH;
          end
        end

        MARKER:
          if (rsv_valid) state <= TRAILER;

        TRAILER:
          if (ended) begin
            ended        <= 1'b0;
            header_count <= '0;
            state        <= HEADER;
          end

        default: state <= HEADER;
      endcase
    end

  // WINDOW SHIFT
  // The newest base enters forward at position L - 1 and reverse, complemented, at position 0, so
  // both always hold the last L bases in seed order with the positions beyond L at zero. The
  // window takes its base a cycle after the byte, so the enable of its 128 registers is a
  // register of its own and no link handshake reaches it in the same cycle.
  logic                  window_shift;
  logic [1:0]            window_base;
  logic [2*MAX_SEED-1:0] forward_shifted, reverse_shifted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) window_shift <= 1'b0;
    else        window_shift <= shift;

  always_ff @(posedge clk)
    window_base <= base;

  assign forward_shifted = forward >> 2;
  assign reverse_shifted = {reverse[2*MAX_SEED-3:0], ~window_base};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forward <= '0;
      reverse <= '0;
    end else if (window_shift) begin
      for (int position = 0; position < MAX_SEED; position++) begin
        if (position + 1 < int'(length_setting))
          forward[2*position +: 2] <= forward_shifted[2*position +: 2];
        else if (position + 1 == int'(length_setting))
          forward[2*position +: 2] <= window_base;
        else
          forward[2*position +: 2] <= 2'b00;

        reverse[2*position +: 2] <= (position < int'(length_setting)) ? reverse_shifted[2*position +: 2] : 2'b00;
      end
    end

  // RESERVATION
  assign rsv_valid     = (state == RESERVE || state == MARKER) && rsv_ready && !grant_owed;
  assign rsv_seeds     = state == MARKER ? 8'd0 : seed_total;
  assign rsv_budget    = budget_setting;
  assign rsv_batch_seq = batch_seq;
  assign rsv_read      = read_index;
  assign rsv_last      = state == MARKER || reads_left == 16'd1;
  assign rsv_marker    = state == MARKER;

  // DISPATCH
  logic [LANES-1:0] lane_pick;

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (seed_ready[lane]) lane_pick = LANES'(1) << lane;
  end

  assign seed_valid    = (pending && !ambiguous && !window_shift) ? lane_pick : '0;
  assign seed_length   = length_setting;
  assign seed_budget   = budget_setting;
  assign seed_mismatch = mismatch_setting;
  assign seed_slot     = slot;
  assign seed_tag      = tag;
  assign seed_index    = seed_number;
  assign seed_read     = read_index;
  assign seed_locate   = locate_setting;

  assign seed_forward = forward;
  assign seed_reverse = reverse;

  assign rec_valid = pending && ambiguous;
  assign rec_slot  = slot;
  assign rec_tag   = tag;
  assign rec_done  = 1'b1;
  assign rec_data  = header_record(24'd0, 24'd0, seed_number, read_index, STATUS_AMBIGUOUS, 3'd0);

  assign seed_taken = (rec_valid && rec_ready) || |(seed_valid & seed_ready);

  assign idle = state == HEADER && header_count == 3'd0 && !grant_owed;

endmodule
