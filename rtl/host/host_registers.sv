// Register map of the host port with its load windows, soft resets and counters.
module host_registers
  import seed_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // REGISTER BUS
  input  logic              write_valid,
  output logic              write_ready,
  input  logic [15:0]       address,
  input  logic [31:0]       write_data,
  input  logic              read_valid,
  output logic [31:0]       read_data,           // three cycles after read_valid
  input  logic              command_active,

  // SETTINGS
  output logic              search_mode,
  output logic              mismatch_enable,
  output logic              locate_enable,
  output logic [5:0]        seed_length,
  output logic [7:0]        stride,
  output logic [3:0]        budget,
  output logic [31:0]       replay_timeout,
  output logic [15:0][23:0] c2,
  output logic [3:0][23:0]  c1,

  // WINDOWS
  output logic              prefix_wvalid,
  output logic [13:0]       prefix_windex,
  output logic [23:0]       prefix_wlo,
  output logic [23:0]       prefix_whi,
  output logic              load_valid,
  input  logic              load_ready,
  output logic [1:0]        load_bank,
  output logic [20:0]       load_address,
  output logic [35:0]       load_data,
  input  logic              load_idle,
  output logic              load_done,           // every load write retired, settled

  // RESETS
  output logic              soft_reset_rx,
  output logic              soft_reset_tx,
  output logic              soft_reset_core,
  output logic [3:0]        soft_reset_sram,
  output logic              core_reset_pending,
  input  logic              waiting_reset,       // SOFT_RESET taken beside a waiting command
  // Bit 3 of SOFT_RESET has no domain.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        waiting_reset_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]        sram_in_reset,
  input  logic              rx_clock_lost,

  // ENGINE AND COUNTS
  input  logic              engine_idle,
  input  logic              batch_empty,
  input  logic              read_done,
  input  logic [3:0]        seed_done,
  input  logic [3:0]        seed_aborted,
  input  logic [3:0]        index_error,
  input  logic              result_resent,
  input  logic              fcs_error,
  input  logic              dropped,
  input  logic              malformed,
  input  logic              flash_refused,
  input  logic [3:0]        stray_word,
  output logic [31:0]       status_value,
  output logic [31:0]       errors_value,
  output logic              mode_waiting,

  // MDIO
  output logic              mdio_start,
  output logic              mdio_read,
  output logic [4:0]        mdio_phy,
  output logic [4:0]        mdio_register,
  output logic [15:0]       mdio_write_data,
  input  logic              mdio_busy,
  input  logic              mdio_finishing,
  input  logic [15:0]       mdio_read_data
);
  // ADDRESSES
  localparam logic [15:0] ID             = 16'h000;
  localparam logic [15:0] CONTROL        = 16'h004;
  localparam logic [15:0] STATUS         = 16'h008;
  localparam logic [15:0] SEED_LENGTH    = 16'h00C;
  localparam logic [15:0] STRIDE         = 16'h010;
  localparam logic [15:0] RECORD_BUDGET  = 16'h014;
  localparam logic [15:0] SOFT_RESET     = 16'h018;
  localparam logic [15:0] LOAD_COMPLETE  = 16'h01C;
  localparam logic [15:0] REPLAY_TIMEOUT = 16'h020;
  localparam logic [15:0] PHY_MDIO       = 16'h024;
  localparam logic [15:0] PREFIX_ADDR    = 16'h100;
  localparam logic [15:0] PREFIX_LO      = 16'h104;
  localparam logic [15:0] PREFIX_HI      = 16'h108;
  localparam logic [15:0] SRAM_ADDR      = 16'h110;
  localparam logic [15:0] SRAM_DATA_HI   = 16'h114;
  localparam logic [15:0] SRAM_DATA_LO   = 16'h118;
  localparam logic [15:0] READS_DONE     = 16'h200;
  localparam logic [15:0] SEEDS_DONE     = 16'h204;
  localparam logic [15:0] SEEDS_ABORTED  = 16'h208;
  localparam logic [15:0] ERRORS         = 16'h20C;
  localparam logic [15:0] RESENT         = 16'h210;
  localparam logic [15:0] STRAY_WORDS    = 16'h214;
  localparam logic [15:0] INDEX_ERRORS   = 16'h218;
  localparam logic [31:0] DEVICE_ID      = 32'h5EED0107;

  localparam logic [3:0]  LOCATE_BUDGET  = 4'd5;          // smallest B while locate is set

  logic        index_incomplete, refused_flag, rx_lost_flag, rx_lost_seen;
  logic [13:0] prefix_address;
  logic [23:0] prefix_low;
  logic [1:0]  sram_bank;
  logic [20:0] sram_address;
  logic [3:0]  sram_high;
  logic [31:0] reads_done, seeds_done, seeds_aborted, resent, stray_words, index_errors;
  logic [7:0]  fcs_errors, drops, malformed_frames, refusals;

  // DECODE
  // Every write is decoded in its first cycle into registered selects and taken at the earliest
  // in its second, so neither the address compare nor the range checks reach a register enable.
  // The command unit holds address and data until the write is taken and drops the valid for a
  // cycle between writes.
  logic is_c2, is_c1, window_now, refuse_now;
  logic decoded, drained, refuse, to_search, mode_change, load_settled;
  logic decoded_next, drained_next, to_search_next, mode_change_next, load_settled_next;
  logic [2:0] load_quiet;

  typedef struct packed {
    logic control, seed_length, stride, budget, replay_timeout, soft_reset, phy_mdio;
    logic prefix_address, prefix_low, prefix_high, sram_address, sram_high, sram_low;
    logic load_complete;
  } select_t;

  select_t     select, select_next;
  logic [15:0] c2_select;
  logic [3:0]  c1_select;

  assign is_c2      = address[15:6] == 10'b0000000001 && address[1:0] == 2'b00;
  assign is_c1      = address[15:4] == 12'h008 && address[1:0] == 2'b00;
  assign window_now = is_c2 || is_c1 || address == PREFIX_ADDR || address == PREFIX_LO ||
                      address == PREFIX_HI || address == SRAM_ADDR || address == SRAM_DATA_HI ||
                      address == SRAM_DATA_LO;

  always_comb
    case (address)
      CONTROL:       refuse_now = (write_data[0] && !search_mode && index_incomplete) ||
                                  (write_data[2] && budget < LOCATE_BUDGET);
      SEED_LENGTH:   refuse_now = |write_data[31:6] || write_data[5:0] < 6'(MIN_SEED) ||
                                  write_data[5:0] > 6'(MAX_SEED);
      STRIDE:        refuse_now = |write_data[31:8] || write_data[7:0] == 8'd0;
      RECORD_BUDGET: refuse_now = |write_data[31:4] || write_data[3:0] == 4'd0 || write_data[3:0] > 4'd8 ||
                                  (locate_enable && write_data[3:0] < LOCATE_BUDGET);
      default:       refuse_now = window_now && search_mode;
    endcase

  assign decoded_next     = write_valid && !write_ready;
  assign drained_next     = engine_idle && batch_empty && load_settled;
  assign to_search_next   = address == CONTROL && write_data[0] && !search_mode;
  assign mode_change_next = address == CONTROL && write_data[0] != search_mode;

  always_comb begin
    select_next.control        = address == CONTROL;
    select_next.seed_length    = address == SEED_LENGTH;
    select_next.stride         = address == STRIDE;
    select_next.budget         = address == RECORD_BUDGET;
    select_next.replay_timeout = address == REPLAY_TIMEOUT;
    select_next.soft_reset     = address == SOFT_RESET;
    select_next.phy_mdio       = address == PHY_MDIO;
    select_next.prefix_address = address == PREFIX_ADDR;
    select_next.prefix_low     = address == PREFIX_LO;
    select_next.prefix_high    = address == PREFIX_HI;
    select_next.sram_address   = address == SRAM_ADDR;
    select_next.sram_high      = address == SRAM_DATA_HI;
    select_next.sram_low       = address == SRAM_DATA_LO;
    select_next.load_complete  = address == LOAD_COMPLETE && !search_mode && write_data[0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decoded     <= 1'b0;
      drained     <= 1'b0;
      refuse      <= 1'b0;
      to_search   <= 1'b0;
      mode_change <= 1'b0;
      select      <= '0;
      c2_select   <= '0;
      c1_select   <= '0;
    end else begin
      decoded     <= decoded_next;
      drained     <= drained_next;
      refuse      <= refuse_now;
      to_search   <= to_search_next;
      mode_change <= mode_change_next;
      select      <= select_next;
      for (int entry = 0; entry < 16; entry++) c2_select[entry] <= is_c2 && address[5:2] == 4'(entry);
      for (int entry = 0; entry < 4; entry++)  c1_select[entry] <= is_c1 && address[3:2] == 2'(entry);
    end

  // LOAD WRITE SETTLING
  // load_idle arrives through the host port's input register, so it is trusted only from the
  // fifth cycle after the last load handshake. A bank path that reports a taken word up to three
  // cycles late still holds SRAM write completion, the LOAD_COMPLETE write and a mode change back.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        load_quiet <= '0;
    else if (load_valid && load_ready) load_quiet <= '0;
    else if (load_quiet != 3'd4)       load_quiet <= load_quiet + 1'b1;

  assign load_settled_next = load_quiet == 3'd4 && load_idle && !load_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) load_settled <= 1'b0;
    else        load_settled <= load_settled_next;

  // HANDSHAKE
  // A mode change holds the bus until the engine has drained, and with it the command. The
  // drained flag is a cycle old, which is safe because nothing can enter the engine while a
  // command runs.
  function automatic logic ready_of(input logic decoded_now, refused_now, mode_change_now, drained_now,
                                    sram_low_now, load_complete_now, phy_mdio_now, load_valid_now,
                                    load_done_now, mdio_busy_now, mdio_start_now);
    if (!decoded_now)           return 1'b0;
    else if (refused_now)       return 1'b1;
    else if (mode_change_now)   return drained_now;
    else if (sram_low_now)      return !load_valid_now;
    else if (load_complete_now) return load_done_now;
    else if (phy_mdio_now)      return !mdio_busy_now && !mdio_start_now;
    else                        return 1'b1;
  endfunction

  logic refused;
  assign refused = refuse || (to_search && index_incomplete);

  // Each register's write strobe carries only its own stall term, which keeps the bus handshake
  // out of the register enables.
  logic plain_write, control_write, sram_low_write, load_complete_write, phy_mdio_write;
  assign plain_write         = write_valid && decoded && !refuse;
  assign control_write       = plain_write && select.control && !(to_search && index_incomplete) &&
                               (!mode_change || drained);
  assign sram_low_write      = plain_write && select.sram_low && !load_valid;
  assign load_complete_write = plain_write && select.load_complete && load_done;
  assign phy_mdio_write      = plain_write && select.phy_mdio && !mdio_busy && !mdio_start;

  // REGISTERED HANDSHAKE
  // write_ready, mode_waiting and load_done are registers loaded from the next value of each of
  // their terms, so the refusal and the wait terms no longer reach the command unit's fetch
  // enable or the frame handler's decision in the cycle they are formed. The check below compares
  // them in every cycle with the expressions on the present values, so the timing is unchanged.
  logic load_valid_next, index_incomplete_next, refused_next, load_done_next, mdio_busy_next;

  assign load_valid_next = sram_low_write || (load_valid && !load_ready);
  assign refused_next    = refuse_now || (to_search_next && index_incomplete_next);
  assign load_done_next  = load_settled_next && !load_valid_next;
  assign mdio_busy_next  = mdio_busy ? !mdio_finishing : mdio_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ready  <= 1'b0;
      mode_waiting <= 1'b0;
      load_done    <= 1'b0;
    end else begin
      write_ready  <= ready_of(decoded_next, refused_next, mode_change_next, drained_next,
                               select_next.sram_low, select_next.load_complete, select_next.phy_mdio,
                               load_valid_next, load_done_next, mdio_busy_next, phy_mdio_write);
      mode_waiting <= decoded_next && mode_change_next && !refused_next && !drained_next;
      load_done    <= load_done_next;
    end

  // synthesis translate_off
  logic ready_now, waiting_now, done_now;
  assign done_now    = load_settled && !load_valid;
  assign ready_now   = ready_of(decoded, refused, mode_change, drained, select.sram_low, select.load_complete,
                                select.phy_mdio, load_valid, done_now, mdio_busy, mdio_start);
  assign waiting_now = write_valid && decoded && mode_change && !refused && !drained;

  always_ff @(posedge clk)
    if (write_ready != ready_now || mode_waiting != waiting_now || load_done != done_now)
      $error("host_registers: ready %b, waiting %b, done %b registered against %b, %b, %b from the terms",
             write_ready, mode_waiting, load_done, ready_now, waiting_now, done_now);
  // synthesis translate_on

  // WRITES
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      search_mode        <= 1'b0;
      mismatch_enable    <= 1'b1;
      locate_enable      <= 1'b0;
      seed_length        <= 6'd20;
      stride             <= 8'd10;
      budget             <= 4'd4;
      replay_timeout     <= 32'd500000;
      c2                 <= '0;
      c1                 <= '0;
      prefix_address     <= '0;
      prefix_low         <= '0;
      sram_bank          <= '0;
      sram_address       <= '0;
      sram_high          <= '0;
      prefix_wvalid      <= 1'b0;
      prefix_windex      <= '0;
      prefix_wlo         <= '0;
      prefix_whi         <= '0;
      load_valid         <= 1'b0;
      load_bank          <= '0;
      load_address       <= '0;
      load_data          <= '0;
      soft_reset_rx      <= 1'b0;
      soft_reset_tx      <= 1'b0;
      soft_reset_core    <= 1'b0;
      soft_reset_sram    <= '0;
      core_reset_pending <= 1'b0;
      mdio_start         <= 1'b0;
      mdio_read          <= 1'b0;
      mdio_phy           <= '0;
      mdio_register      <= '0;
      mdio_write_data    <= '0;
    end else begin
      prefix_wvalid   <= 1'b0;
      soft_reset_rx   <= 1'b0;
      soft_reset_tx   <= 1'b0;
      soft_reset_sram <= '0;
      mdio_start      <= 1'b0;
      load_valid      <= load_valid_next;

      // The core reset waits for the end of the command that asked for it. Taken beside a
      // waiting command, it acts at once and the waiting command ends with the core.
      soft_reset_core <= (core_reset_pending && !command_active) || (waiting_reset && waiting_reset_data[2]);
      if (core_reset_pending && !command_active) core_reset_pending <= 1'b0;

      // SETTINGS
      if (control_write) {locate_enable, mismatch_enable, search_mode} <= write_data[2:0];
      if (plain_write && select.seed_length)    seed_length <= write_data[5:0];
      if (plain_write && select.stride)         stride <= write_data[7:0];
      if (plain_write && select.budget)         budget <= write_data[3:0];
      if (plain_write && select.replay_timeout) replay_timeout <= write_data;
      for (int entry = 0; entry < 16; entry++)
        if (plain_write && c2_select[entry]) c2[entry] <= write_data[23:0];
      for (int entry = 0; entry < 4; entry++)
        if (plain_write && c1_select[entry]) c1[entry] <= write_data[23:0];

      // RESETS AND MDIO
      if (plain_write && select.soft_reset) begin
        soft_reset_rx   <= write_data[0];
        soft_reset_tx   <= write_data[1];
        soft_reset_sram <= write_data[7:4];
        if (write_data[2]) core_reset_pending <= 1'b1;
      end
      if (waiting_reset) begin
        soft_reset_rx   <= waiting_reset_data[0];
        soft_reset_tx   <= waiting_reset_data[1];
        soft_reset_sram <= waiting_reset_data[7:4];
      end
      if (phy_mdio_write) begin
        mdio_start      <= 1'b1;
        mdio_read       <= write_data[30];
        mdio_phy        <= write_data[25:21];
        mdio_register   <= write_data[20:16];
        mdio_write_data <= write_data[15:0];
      end

      // PREFIX WINDOW
      if (plain_write && select.prefix_address) prefix_address <= write_data[13:0];
      if (plain_write && select.prefix_low)     prefix_low <= write_data[23:0];
      if (plain_write && select.prefix_high) begin
        prefix_wvalid  <= 1'b1;
        prefix_windex  <= prefix_address;
        prefix_wlo     <= prefix_low;
        prefix_whi     <= write_data[23:0];
        prefix_address <= prefix_address + 1'b1;
      end

      // SRAM WINDOW
      if (plain_write && select.sram_address) {sram_bank, sram_address} <= write_data[22:0];
      if (plain_write && select.sram_high)    sram_high <= write_data[3:0];
      if (sram_low_write) begin
        load_bank    <= sram_bank;
        load_address <= sram_address;
        load_data    <= {sram_high, write_data};
        sram_address <= sram_address + 1'b1;
      end
    end

  // C ARRAY COPY FOR READS
  // Reads of C2 and C1 come from a LUT RAM copy, which is far smaller than a 20-way multiplexer
  // on the registers. The copy cannot be reset, so a flag per entry tells a written entry from
  // one that still reads as its reset value.
  (* ram_style = "distributed" *) logic [23:0] array_copy [32];
  logic [31:0] array_written;
  logic        array_write;
  logic [4:0]  array_write_index;

  assign array_write       = plain_write && (|c2_select || |c1_select);
  assign array_write_index = |c2_select ? {1'b0, address[5:2]} : {3'b100, address[3:2]};

  always_ff @(posedge clk)
    if (array_write) array_copy[array_write_index] <= write_data[23:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           array_written <= '0;
    else if (array_write) array_written[array_write_index] <= 1'b1;

  // INDEX STATE
  assign index_incomplete_next = (!search_mode && |sram_in_reset) || (index_incomplete && !load_complete_write);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) index_incomplete <= 1'b1;
    else        index_incomplete <= index_incomplete_next;

  // COUNTERS
  function automatic logic [7:0] saturate(input logic [7:0] value, input logic step);
    return value + 8'(step && value != 8'hFF);
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] value);
    return 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  // The refusal is counted a cycle late, which keeps the bus handshake out of the counter.
  logic refused_write, errors_read;
  assign errors_read = read_valid && address == ERRORS;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) refused_write <= 1'b0;
    else        refused_write <= (write_valid && write_ready && refused) || flash_refused;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reads_done       <= '0;
      seeds_done       <= '0;
      seeds_aborted    <= '0;
      resent           <= '0;
      fcs_errors       <= '0;
      drops            <= '0;
      malformed_frames <= '0;
      refusals         <= '0;
      refused_flag     <= 1'b0;
      stray_words      <= '0;
      index_errors     <= '0;
    end else begin
      reads_done       <= reads_done + 32'(read_done);
      seeds_done       <= seeds_done + 32'(ones(seed_done));
      seeds_aborted    <= seeds_aborted + 32'(ones(seed_aborted));
      resent           <= resent + 32'(result_resent);
      fcs_errors       <= saturate(fcs_errors, fcs_error);
      drops            <= saturate(drops, dropped);
      malformed_frames <= saturate(malformed_frames, malformed);
      refusals         <= saturate(refusals, refused_write);
      stray_words      <= stray_words + 32'(ones(stray_word));
      index_errors     <= index_errors + 32'(ones(index_error));
      if (refused_write)    refused_flag <= 1'b1;
      else if (errors_read) refused_flag <= 1'b0;
    end

  assign status_value = {20'd0, sram_in_reset, 2'd0, rx_lost_flag, refused_flag, mode_waiting,
                         engine_idle && batch_empty, index_incomplete, search_mode};
  assign errors_value = {refusals, malformed_frames, drops, fcs_errors};

  // READS
  // Three stages: the address is decoded to a source, the source is selected with the C arrays
  // apart, and the two are merged, so read_data is ready three cycles after read_valid.
  typedef enum logic [4:0] {
    FROM_NONE, FROM_ID, FROM_CONTROL, FROM_STATUS, FROM_SEED_LENGTH, FROM_STRIDE, FROM_BUDGET,
    FROM_REPLAY_TIMEOUT, FROM_PHY_MDIO, FROM_PREFIX_ADDR, FROM_PREFIX_LO, FROM_SRAM_ADDR,
    FROM_SRAM_DATA_HI, FROM_READS_DONE, FROM_SEEDS_DONE, FROM_SEEDS_ABORTED, FROM_ERRORS,
    FROM_RESENT, FROM_STRAY_WORDS, FROM_INDEX_ERRORS, FROM_ARRAY
  } source_t;

  source_t     source;
  logic [4:0]  read_index;
  logic [1:0]  read_stage;
  logic [23:0] array_value;
  logic [31:0] other_value;
  logic        from_array, array_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_stage  <= '0;
      source      <= FROM_NONE;
      read_index  <= '0;
      from_array  <= 1'b0;
      array_valid <= 1'b0;
      array_value <= '0;
      other_value <= '0;
      read_data   <= '0;
    end else begin
      read_stage <= {read_stage[0], read_valid};

      // DECODE
      if (read_valid) begin
        read_index <= is_c2 ? {1'b0, address[5:2]} : {3'b100, address[3:2]};
        if (is_c2 || is_c1) source <= FROM_ARRAY;
        else
          case (address)
            ID:             source <= FROM_ID;
            CONTROL:        source <= FROM_CONTROL;
            STATUS:         source <= FROM_STATUS;
            SEED_LENGTH:    source <= FROM_SEED_LENGTH;
            STRIDE:         source <= FROM_STRIDE;
            RECORD_BUDGET:  source <= FROM_BUDGET;
            REPLAY_TIMEOUT: source <= FROM_REPLAY_TIMEOUT;
            PHY_MDIO:       source <= FROM_PHY_MDIO;
            PREFIX_ADDR:    source <= FROM_PREFIX_ADDR;
            PREFIX_LO:      source <= FROM_PREFIX_LO;
            SRAM_ADDR:      source <= FROM_SRAM_ADDR;
            SRAM_DATA_HI:   source <= FROM_SRAM_DATA_HI;
            READS_DONE:     source <= FROM_READS_DONE;
            SEEDS_DONE:     source <= FROM_SEEDS_DONE;
            SEEDS_ABORTED:  source <= FROM_SEEDS_ABORTED;
            ERRORS:         source <= FROM_ERRORS;
            RESENT:         source <= FROM_RESENT;
            STRAY_WORDS:    source <= FROM_STRAY_WORDS;
            INDEX_ERRORS:   source <= FROM_INDEX_ERRORS;
            default:        source <= FROM_NONE;
          endcase
      end

      // SELECT
      if (read_stage[0]) begin
        from_array  <= source == FROM_ARRAY;
        array_valid <= array_written[read_index];
        array_value <= array_copy[read_index];
        case (source)
          FROM_ID:             other_value <= DEVICE_ID;
          FROM_CONTROL:        other_value <= {29'd0, locate_enable, mismatch_enable, search_mode};
          FROM_STATUS:         other_value <= status_value;
          FROM_SEED_LENGTH:    other_value <= 32'(seed_length);
          FROM_STRIDE:         other_value <= 32'(stride);
          FROM_BUDGET:         other_value <= 32'(budget);
          FROM_REPLAY_TIMEOUT: other_value <= replay_timeout;
          FROM_PHY_MDIO:       other_value <= {mdio_busy || mdio_start, 15'd0, mdio_read_data};
          FROM_PREFIX_ADDR:    other_value <= 32'(prefix_address);
          FROM_PREFIX_LO:      other_value <= 32'(prefix_low);
          FROM_SRAM_ADDR:      other_value <= {9'd0, sram_bank, sram_address};
          FROM_SRAM_DATA_HI:   other_value <= 32'(sram_high);
          FROM_READS_DONE:     other_value <= reads_done;
          FROM_SEEDS_DONE:     other_value <= seeds_done;
          FROM_SEEDS_ABORTED:  other_value <= seeds_aborted;
          FROM_ERRORS:         other_value <= errors_value;
          FROM_RESENT:         other_value <= resent;
          FROM_STRAY_WORDS:    other_value <= stray_words;
          FROM_INDEX_ERRORS:   other_value <= index_errors;
          default:             other_value <= '0;
        endcase
      end

      // MERGE
      if (read_stage[1]) read_data <= from_array ? (array_valid ? 32'(array_value) : '0) : other_value;
    end

  // RXC LOSS FLAG
  // Only a loss after RXC has run is flagged, so the start-up without RXC leaves it clear. The
  // flag clears in the cycle that a STATUS read samples it, so a loss is never read as clear.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_lost_seen <= 1'b1;
      rx_lost_flag <= 1'b0;
    end else begin
      rx_lost_seen <= rx_clock_lost;
      if (rx_clock_lost && !rx_lost_seen)              rx_lost_flag <= 1'b1;
      else if (read_stage[0] && source == FROM_STATUS) rx_lost_flag <= 1'b0;
    end
endmodule
