// Command execution from the command buffer.
module command_unit
  import seed_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND BUFFER FILL
  input  logic        fill_write,
  input  logic [10:0] fill_offset,
  input  logic [7:0]  fill_data,
  input  logic        start,
  input  logic [15:0] op,
  input  logic [15:0] seq,
  input  logic [10:0] length,
  input  logic [3:0]  link_number,
  input  logic        repeat_response,
  output logic        busy,
  output logic        waiting,
  output logic        response_kept,             // the last response is whole in the buffer

  // REGISTER BUS
  output logic        reg_write_valid,
  input  logic        reg_write_ready,
  output logic        reg_read_valid,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        mode_waiting,
  input  logic        load_done,

  // RESPONSE STREAM
  output logic        response_valid,
  input  logic        response_ready,
  output logic [7:0]  response_data,
  output logic        response_last,

  // FLASH
  output logic        flash_refused,             // one-cycle pulse
  output logic        flash_cs_n,
  output logic        flash_clock,
  output logic        flash_mosi,
  input  logic        flash_miso
);
  localparam logic [15:0] SRAM_ADDR    = 16'h110;
  localparam logic [15:0] SRAM_DATA_HI = 16'h114;
  localparam logic [15:0] SRAM_DATA_LO = 16'h118;
  localparam logic [15:0] PREFIX_ADDR  = 16'h100;
  localparam logic [15:0] PREFIX_LO    = 16'h104;
  localparam logic [15:0] PREFIX_HI    = 16'h108;
  localparam logic [23:0] GOLDEN_END   = 24'h400000;   // golden image and boot header below

  typedef enum logic [4:0] {
    IDLE, GATHER, ENTRY, NEXT_ENTRY, REG_WRITE, READ_WAIT, READ_DECODE, READ_HOLD, READ_TAKE, BODY_WRITE,
    SRAM_WORD, SRAM_HIGH, SRAM_LOW, LOAD_WAIT, PREFIX_ENTRY, PREFIX_LOW, PREFIX_HIGH,
    FLASH_CHECK, FLASH_WRITE, FLASH_READ, FLASH_END, RESPOND_HEAD, RESPOND_BODY
  } state_t;
  state_t state, resume;

  // COMMAND BUFFER
  // A write and a read of one address in the same cycle only happen to a byte that is read
  // ahead and then dropped, so the RAM is left without read-first emulation, whose bypass would
  // sit behind the block RAM output.
  (* no_rw_check *) logic [7:0] buffer [2048];
  logic [10:0] fetch_offset;
  logic [7:0]  buffer_data;
  logic        buffer_valid, buffer_take, buffer_seek;
  logic [10:0] seek_offset;
  logic        body_write;
  logic [10:0] body_offset;
  logic [7:0]  body_data;

  always_ff @(posedge clk)
    if (body_write)      buffer[body_offset] <= body_data;
    else if (fill_write) buffer[fill_offset] <= fill_data;

  logic fetch;
  assign fetch = !buffer_seek && (!buffer_valid || buffer_take) && busy;

  always_ff @(posedge clk)
    if (fetch) buffer_data <= buffer[fetch_offset];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_offset <= '0;
      buffer_valid <= 1'b0;
    end else if (buffer_seek) begin
      fetch_offset <= seek_offset;
      buffer_valid <= 1'b0;
    end else if (fetch) begin
      fetch_offset <= fetch_offset + 1'b1;
      buffer_valid <= 1'b1;
    end else if (buffer_take) begin
      buffer_valid <= 1'b0;
    end

  // EXECUTION
  logic [15:0] command_op, command_seq;
  logic [10:0] remaining, response_length, position;
  logic [63:0] gathered, read_body, response_head;
  logic        body_take, body_sent;
  logic [2:0]  gather_index, gather_need;
  logic [15:0] items_left, read_count, write_count;
  logic        write_left;                     // write_count is not zero
  logic        flash_select, spi_valid, spi_ready, spi_done, spi_busy;
  logic [7:0]  spi_in;

  assign busy = state != IDLE;

  always_comb
    case (state)
      GATHER:       buffer_take = !buffer_seek;
      FLASH_WRITE:  buffer_take = spi_valid && spi_ready;
      RESPOND_BODY: buffer_take = body_take;
      default:      buffer_take = 1'b0;
    endcase

  // Program and erase opcodes with three- and four-byte addresses; chip erase has no address.
  logic [7:0]  opcode;
  logic [23:0] flash_address;                  // the assumed 16 MB part ignores higher bits
  logic        four_byte, program_or_erase, chip_erase, guard_refuse;
  assign opcode           = gathered[7:0];
  assign four_byte        = opcode == 8'h12 || opcode == 8'h34 || opcode == 8'h21 || opcode == 8'h5C ||
                            opcode == 8'hDC;
  assign program_or_erase = opcode == 8'h02 || opcode == 8'h32 || opcode == 8'h38 || opcode == 8'h20 ||
                            opcode == 8'h52 || opcode == 8'hD8 || four_byte;
  assign chip_erase       = opcode == 8'h60 || opcode == 8'hC7;
  assign flash_address    = four_byte ? {gathered[23:16], gathered[31:24], gathered[39:32]}
                                      : {gathered[15:8], gathered[23:16], gathered[31:24]};
  assign guard_refuse     = write_left &&
                            (chip_erase || (program_or_erase && flash_address < GOLDEN_END));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      resume          <= IDLE;
      command_op      <= '0;
      command_seq     <= '0;
      remaining       <= '0;
      response_length <= '0;
      position        <= '0;
      gathered        <= '0;
      read_body       <= '0;
      gather_index    <= '0;
      gather_need     <= '0;
      items_left      <= '0;
      read_count      <= '0;
      write_count     <= '0;
      write_left      <= 1'b0;
      reg_write_valid <= 1'b0;
      reg_read_valid  <= 1'b0;
      reg_address     <= '0;
      reg_write_data  <= '0;
      buffer_seek     <= 1'b0;
      seek_offset     <= '0;
      body_write      <= 1'b0;
      body_offset     <= '0;
      body_data       <= '0;
      flash_select    <= 1'b0;
      flash_refused   <= 1'b0;
    end else begin
      buffer_seek    <= 1'b0;
      body_write     <= 1'b0;
      reg_read_valid <= 1'b0;
      flash_refused  <= 1'b0;

      case (state)
        // A repeat streams the kept response, header and all, as it went out the first time.
        IDLE:
          if (repeat_response && !start) begin
            position    <= '0;
            buffer_seek <= 1'b1;
            seek_offset <= '0;
            state       <= RESPOND_BODY;
          end else if (start) begin
            command_op   <= op;
            command_seq  <= seq;
            remaining    <= length - 11'd8;
            position     <= '0;
            buffer_seek  <= 1'b1;
            seek_offset  <= 11'd8;
            gathered     <= '0;
            gather_index <= '0;
            gather_need  <= op == 16'd1 || op == 16'd3 ? 3'd0 : 3'd4;
            resume       <= ENTRY;
            if (op == 16'd1 && length == 11'd8) state <= IDLE;
            else                                state <= GATHER;
          end

        // Collects gather_need bytes little-endian (0 stands for 8), then goes on at resume.
        GATHER:
          if (buffer_valid && !buffer_seek) begin
            gathered[8 * gather_index +: 8] <= buffer_data;
            gather_index <= gather_index + 1'b1;
            remaining    <= remaining - 1'b1;
            if (gather_index + 1'b1 == gather_need) begin
              gather_index <= '0;
              state        <= resume;
            end
          end

        ENTRY:
          case (command_op)
            16'd1: begin
              reg_address     <= gathered[15:0];
              reg_write_data  <= gathered[63:32];
              reg_write_valid <= 1'b1;
              state           <= REG_WRITE;
              if (remaining == 11'd0) resume <= IDLE;
              else                    resume <= NEXT_ENTRY;
            end
            16'd2: begin
              reg_address    <= gathered[15:0];
              reg_read_valid <= 1'b1;
              state          <= READ_WAIT;
            end
            16'd3: begin
              reg_address     <= SRAM_ADDR;
              reg_write_data  <= {9'd0, gathered[1:0], gathered[52:32]};
              reg_write_valid <= 1'b1;
              items_left      <= gathered[31:16];
              state           <= REG_WRITE;
              if (gathered[31:16] == 16'd0) resume <= LOAD_WAIT;
              else                          resume <= SRAM_WORD;
            end
            16'd4: begin
              reg_address     <= PREFIX_ADDR;
              reg_write_data  <= {16'd0, gathered[15:0]};
              reg_write_valid <= 1'b1;
              items_left      <= gathered[31:16];
              state           <= REG_WRITE;
              if (gathered[31:16] == 16'd0) resume <= IDLE;
              else                          resume <= PREFIX_ENTRY;
            end
            default: begin
              write_count <= gathered[15:0];
              write_left  <= gathered[15:0] != 16'd0;
              read_count  <= gathered[31:16];
              gathered    <= '0;
              gather_need <= gathered[15:0] > 16'd4 ? 3'd5 : 3'(gathered[15:0]);
              resume      <= FLASH_CHECK;
              if (gathered[15:0] == 16'd0) state <= FLASH_CHECK;
              else                         state <= GATHER;
            end
          endcase

        NEXT_ENTRY: begin
          gather_need <= 3'd0;
          state       <= GATHER;
          resume      <= ENTRY;
        end

        REG_WRITE:
          if (reg_write_ready) begin
            reg_write_valid <= 1'b0;
            state           <= resume;
          end

        READ_WAIT: state <= READ_DECODE;

        READ_DECODE: state <= READ_HOLD;

        READ_HOLD: state <= READ_TAKE;

        READ_TAKE: begin
          read_body <= {reg_read_data, 16'd0, reg_address};
          state     <= BODY_WRITE;
        end

        // Register read response body: address, zero, data.
        BODY_WRITE: begin
          body_write  <= 1'b1;
          body_offset <= 11'd8 + position;
          body_data   <= read_body[8 * position[2:0] +: 8];
          position    <= position + 1'b1;
          if (position == 11'd7) begin
            response_length <= 11'd16;
            position        <= '0;
            state           <= RESPOND_HEAD;
          end
        end

        // SRAM WRITE
        SRAM_WORD: begin
          gathered    <= '0;
          gather_need <= 3'd5;
          state       <= GATHER;
          resume      <= SRAM_HIGH;
        end

        SRAM_HIGH: begin
          reg_address     <= SRAM_DATA_HI;
          reg_write_data  <= {28'd0, gathered[35:32]};
          reg_write_valid <= 1'b1;
          state           <= REG_WRITE;
          resume          <= SRAM_LOW;
        end

        SRAM_LOW: begin
          reg_address     <= SRAM_DATA_LO;
          reg_write_data  <= gathered[31:0];
          reg_write_valid <= 1'b1;
          items_left      <= items_left - 1'b1;
          state           <= REG_WRITE;
          if (items_left == 16'd1) resume <= LOAD_WAIT;
          else                     resume <= SRAM_WORD;
        end

        LOAD_WAIT:
          if (load_done) state <= IDLE;

        // PREFIX WRITE
        PREFIX_ENTRY: begin
          gathered    <= '0;
          gather_need <= 3'd6;
          state       <= GATHER;
          resume      <= PREFIX_LOW;
        end

        PREFIX_LOW: begin
          reg_address     <= PREFIX_LO;
          reg_write_data  <= {8'd0, gathered[23:0]};
          reg_write_valid <= 1'b1;
          state           <= REG_WRITE;
          resume          <= PREFIX_HIGH;
        end

        PREFIX_HIGH: begin
          reg_address     <= PREFIX_HI;
          reg_write_data  <= {8'd0, gathered[47:24]};
          reg_write_valid <= 1'b1;
          items_left      <= items_left - 1'b1;
          state           <= REG_WRITE;
          if (items_left == 16'd1) resume <= IDLE;
          else                     resume <= PREFIX_ENTRY;
        end

        // FLASH TRANSFER
        FLASH_CHECK:
          if (guard_refuse) begin
            flash_refused   <= 1'b1;
            response_length <= 11'd8;
            state           <= RESPOND_HEAD;
          end else begin
            buffer_seek  <= 1'b1;
            seek_offset  <= 11'd12;
            flash_select <= 1'b1;
            state        <= FLASH_WRITE;
          end

        FLASH_WRITE:
          if (buffer_take) begin
            write_count <= write_count - 1'b1;
            write_left  <= write_count != 16'd1;
          end else if (!write_left && !spi_busy) begin
            if (read_count == 16'd0) state <= FLASH_END;
            else                     state <= FLASH_READ;
          end

        FLASH_READ:
          if (spi_done) begin
            body_write  <= 1'b1;
            body_offset <= 11'd8 + position;
            body_data   <= spi_in;
            position    <= position + 1'b1;
            read_count  <= read_count - 1'b1;
            if (read_count == 16'd1) state <= FLASH_END;
          end

        FLASH_END:
          if (!spi_busy) begin
            flash_select    <= 1'b0;
            response_length <= 11'd8 + position;
            position        <= '0;
            state           <= RESPOND_HEAD;
          end

        // RESPONSE
        // The header goes into the buffer ahead of the body, so the whole response streams from
        // the block RAM.
        RESPOND_HEAD: begin
          body_write  <= 1'b1;
          body_offset <= position;
          body_data   <= response_head[8 * position[2:0] +: 8];
          position    <= position + 1'b1;
          if (position == 11'd7) begin
            position    <= '0;
            buffer_seek <= 1'b1;
            seek_offset <= '0;
            state       <= RESPOND_BODY;
          end
        end

        RESPOND_BODY: begin
          if (body_take) position <= position + 1'b1;
          if (response_valid && response_ready && response_last) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // SPI
  // The count's zero test is the register write_left, because the 16-bit compare led the path
  // through the SPI handshake into the fetch enable, which missed core_clk on a seed of the whole
  // design.
  assign spi_valid = state == FLASH_WRITE ? write_left && buffer_valid && !buffer_seek
                   : state == FLASH_READ && read_count != 16'd0 && !spi_busy;

  // synthesis translate_off
  always_ff @(posedge clk)
    if (write_left != (write_count != 16'd0))
      $error("command_unit: write_left %b with %0d bytes to write", write_left, write_count);
  // synthesis translate_on

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      spi_busy <= 1'b0;
    else if (spi_valid && spi_ready) spi_busy <= 1'b1;
    else if (spi_done)               spi_busy <= 1'b0;

  flash_spi spi (
    .clk,
    .rst_n,
    .select(flash_select),
    .byte_valid(spi_valid),
    .byte_out(state == FLASH_WRITE ? buffer_data : 8'h00),
    .byte_ready(spi_ready),
    .byte_done(spi_done),
    .byte_in(spi_in),
    .flash_cs_n,
    .flash_clock,
    .flash_mosi,
    .flash_miso
  );

  assign waiting = mode_waiting || state == FLASH_CHECK || state == FLASH_WRITE || state == FLASH_READ ||
                   state == FLASH_END;

  // RESPONSE STREAM
  // The bytes pass one register that takes a byte only when empty. Responses are short and rare,
  // so half the byte rate costs nothing, and neither the block RAM output nor the transmit
  // side's ready reaches the other.
  assign response_head = {command_op, command_seq, 5'd0, response_length, link_number, 4'd0, TYPE_RESPONSE};
  assign body_take     = state == RESPOND_BODY && buffer_valid && !buffer_seek && !response_valid &&
                         !body_sent;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                              response_kept <= 1'b0;
    else if (start || fill_write)                            response_kept <= 1'b0;
    else if (response_valid && response_ready && response_last) response_kept <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data  <= '0;
      response_last  <= 1'b0;
      body_sent      <= 1'b0;
    end else begin
      if (body_take) begin
        response_valid <= 1'b1;
        response_data  <= buffer_data;
        response_last  <= position == response_length - 11'd1;
        body_sent      <= position == response_length - 11'd1;
      end else if (response_valid && response_ready) begin
        response_valid <= 1'b0;
      end
      if (state != RESPOND_BODY) body_sent <= 1'b0;
    end
endmodule
