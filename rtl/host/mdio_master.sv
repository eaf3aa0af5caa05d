// Clause 22 management frames with MDC made by a register in the core clock.
module mdio_master #(
  parameter int HALF_PERIOD = 21                 // 420 ns, above the 400 ns minimum of clause 22
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        finishing,                 // busy falls at the next edge
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in                    // synchronized
);
  logic [$clog2(HALF_PERIOD)-1:0] tick;
  logic [63:0]                    frame;
  logic [6:0]                     bit_index;
  logic                           reading;

  assign finishing = busy && tick == $bits(tick)'(HALF_PERIOD - 1) && mdc && bit_index == 7'd63;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy       <= 1'b0;
      read_data  <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
      tick       <= '0;
      frame      <= '0;
      bit_index  <= '0;
      reading    <= 1'b0;
    end else if (start && !busy) begin
      busy       <= 1'b1;
      reading    <= read;
      frame      <= {31'h7FFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register_address,
                     read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data, 1'b0};
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b1;
      bit_index  <= '0;
      tick       <= '0;
      mdc        <= 1'b0;
    end else if (busy) begin
      tick <= tick + 1'b1;
      if (tick == $bits(tick)'(HALF_PERIOD - 1)) begin
        tick <= '0;
        mdc  <= !mdc;
        if (!mdc) begin
          if (reading && bit_index >= 7'd48) read_data <= {read_data[14:0], mdio_in};
        end else if (bit_index == 7'd63) begin
          busy       <= 1'b0;
          mdio_drive <= 1'b0;
        end else begin
          // Bits change at the falling edge; in a read the PHY owns the line from the turnaround on.
          bit_index  <= bit_index + 1'b1;
          mdio_out   <= frame[63];
          mdio_drive <= !reading || bit_index < 7'd45;
          frame      <= {frame[62:0], 1'b0};
        end
      end
    end
endmodule
