// Receive MAC that checks, filters and stores frames.
module rx_mac
  import seed_pkg::*;
  import host_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rx_dv,
  input  logic       rx_er,
  input  logic [7:0] rx_byte,

  output logic       write_valid,
  output logic       write_first,
  output logic [7:0] write_data,
  output logic       write_commit,
  output logic       write_abort,
  output logic       fcs_error                   // one-cycle pulse
);
  localparam int MIN_FRAME = 64;                 // with FCS
  localparam int MAX_FRAME = 1518;

  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, DISCARD} state_t;
  state_t state;

  logic [10:0] count;                            // frame bytes so far, saturating
  logic [31:0] crc;
  logic        unicast, broadcast, type_match, receive_error;
  logic        size_ok, crc_ok, late_start;

  logic [7:0] expected_address, expected_type;
  assign expected_address = DEVICE_MAC[8 * (5 - count[2:0]) +: 8];
  assign expected_type    = count[0] ? ETHERTYPE[7:0] : ETHERTYPE[15:8];

  assign size_ok = count >= 11'(MIN_FRAME) && count <= 11'(MAX_FRAME);
  assign crc_ok  = crc == CRC_RESIDUE;

  // FRAME STATE
  // The MAC leaves reset discarding, so a frame that was on the wire at the reset is not taken
  // from its middle. A frame starts only after RX_DV has been low. A byte with RX_ER ahead of the
  // SFD is a preamble byte whatever its value, 0xD5 included. Behind one, a byte of another value
  // than 0x55 or 0xD5 is the frame's first byte, so the kept error reaches the frame's count.
  assign late_start = state == PREAMBLE && rx_dv && !rx_er && receive_error &&
                      rx_byte != 8'h55 && rx_byte != 8'hD5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state <= DISCARD;
    else
      case (state)
        IDLE:     if (rx_dv) begin
                    if (rx_er || rx_byte == 8'h55)            state <= PREAMBLE;
                    else if (rx_byte == 8'hD5)                state <= BODY;
                    else                                      state <= DISCARD;
                  end
        PREAMBLE: if (!rx_dv)                                 state <= IDLE;
                  else if (rx_er || rx_byte == 8'h55)         state <= PREAMBLE;
                  else if (rx_byte == 8'hD5 || late_start)    state <= BODY;
                  else                                        state <= DISCARD;
        BODY:     if (!rx_dv)                                 state <= IDLE;
        DISCARD:  if (!rx_dv)                                 state <= IDLE;
      endcase

  // CHECKS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count         <= '0;
      crc           <= '1;
      unicast       <= 1'b1;
      broadcast     <= 1'b1;
      type_match    <= 1'b1;
      receive_error <= 1'b0;
    end else if ((state == BODY || late_start) && rx_dv) begin
      count         <= count + 11'(count != '1);
      crc           <= crc32_step(crc, rx_byte);
      receive_error <= receive_error || rx_er;
      if (count < 11'd6) begin
        unicast   <= unicast && rx_byte == expected_address;
        broadcast <= broadcast && rx_byte == 8'hFF;
      end
      if (count == 11'd12 || count == 11'd13)
        type_match <= type_match && rx_byte == expected_type;
    end else begin
      count         <= '0;
      crc           <= '1;
      unicast       <= 1'b1;
      broadcast     <= 1'b1;
      type_match    <= 1'b1;
      receive_error <= rx_dv && (rx_er || (state == PREAMBLE && receive_error));
    end

  // STORE AND COMMIT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_first  <= 1'b0;
      write_data   <= '0;
      write_commit <= 1'b0;
      write_abort  <= 1'b0;
      fcs_error    <= 1'b0;
    end else begin
      write_valid  <= state == BODY && rx_dv && count >= 11'd6;
      write_first  <= count == 11'd6;
      write_data   <= rx_byte;
      write_commit <= state == BODY && !rx_dv && size_ok && crc_ok && !receive_error &&
                      (unicast || broadcast) && type_match;
      write_abort  <= state == BODY && !rx_dv &&
                      !(size_ok && crc_ok && !receive_error && (unicast || broadcast) && type_match);
      fcs_error    <= state == BODY && !rx_dv && size_ok && (!crc_ok || receive_error);
    end
endmodule
