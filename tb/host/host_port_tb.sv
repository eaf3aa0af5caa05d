// Testbench of the host port with RGMII frames from a host model and stand-ins for the engine.
`timescale 1ns / 1ps

module host_port_tb;
  import seed_pkg::*;

  import "DPI-C" function void exit(input int status);

  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [47:0] OTHER_MAC = 48'h02_53_45_45_44_02;

  // CLOCKS AND RESETS
  // The transmit clock runs 200 ppm away from the receive clock, as the two PLLs would.
  logic rx_clk = 1'b0, tx_clk = 1'b0, core_clk = 1'b0;
  logic rx_rst_n = 1'b0, tx_rst_n = 1'b0, core_rst_n = 1'b0;
  logic core_base_rst_n = 1'b0;                  // board reset and PLL lock only, no soft reset

  always #4.0    rx_clk   = ~rx_clk;
  always #3.9992 tx_clk   = ~tx_clk;
  always #5.0    core_clk = ~core_clk;

  // DEVICE
  logic              rgmii_rx_ctl = 1'b0;
  logic [3:0]        rgmii_rxd = '0;
  logic              rgmii_txc, rgmii_tx_ctl;
  logic [3:0]        rgmii_txd;
  logic              phy_mdc;
  wire               phy_mdio;
  logic              flash_cs_n, flash_mosi, flash_miso;
  logic              batch_valid, batch_ready, batch_last, batch_mismatch, batch_locate;
  logic [7:0]        batch_data, batch_stride;
  logic [5:0]        batch_length;
  logic [3:0]        batch_budget;
  logic              result_valid = 1'b0, result_ready, result_last = 1'b0;
  logic [7:0]        result_data = '0;
  logic              ack_valid, ack_resend;
  logic [15:0]       ack_seq;
  logic [15:0]       result_next = 16'h0300, result_oldest = 16'h0100;
  logic [31:0]       replay_timeout;
  logic              search_mode;
  logic [15:0][23:0] c2;
  logic [3:0][23:0]  c1;
  logic              prefix_wvalid;
  logic [13:0]       prefix_windex;
  logic [23:0]       prefix_wlo, prefix_whi;
  logic              load_valid, load_ready = 1'b0, load_idle = 1'b1;
  logic [1:0]        load_bank;
  logic [20:0]       load_address;
  logic [35:0]       load_data;
  logic              soft_reset_rx, soft_reset_tx, soft_reset_core;
  logic [3:0]        soft_reset_sram;
  logic [3:0]        sram_in_reset = '0;
  logic              rx_clock_lost = 1'b1;          // until RXC has run, as at power-up
  logic [3:0]        stray_word = '0;
  logic              engine_idle = 1'b1;
  logic              read_done = 1'b0, result_resent = 1'b0;
  logic [3:0]        seed_done = '0, seed_aborted = '0, seed_index_error = '0;

  host_port dut (.*);

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  // FRAME CHECK SEQUENCE
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[index]) begin
      crc ^= 32'(data[index]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void put16(ref bytes_t data, input int value);
    data.push_back(value & 8'hFF);
    data.push_back((value >> 8) & 8'hFF);
  endfunction

  function automatic void put32(ref bytes_t data, input int value);
    put16(data, value & 16'hFFFF);
    put16(data, (value >> 16) & 16'hFFFF);
  endfunction

  // Compares two payloads from byte `from` on; byte 1 carries the link number.
  function automatic bit same_from(input bytes_t a, input bytes_t b, input int from);
    if (a.size() != b.size()) return 1'b0;
    for (int index = from; index < a.size(); index++) if (a[index] != b[index]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int get16(input bytes_t data, input int at);
    return data[at] | (data[at + 1] << 8);
  endfunction

  function automatic int get32(input bytes_t data, input int at);
    return get16(data, at) | (get16(data, at + 2) << 16);
  endfunction

  // RGMII RECEIVE DRIVER
  // The PHY centres RXC in the data eye, so every nibble changes a quarter period after an edge.
  typedef struct {
    logic [7:0] data;
    logic       enable;
    logic       error;
  } symbol_t;

  symbol_t rx_symbols[$];
  symbol_t rx_current = '{8'h00, 1'b0, 1'b0};
  int      corrupt_bit = -1;                     // flips one payload bit of the next good frame

  always @(negedge rx_clk) begin
    #2.0;
    rx_current   = rx_symbols.size() != 0 ? rx_symbols.pop_front() : '{8'h00, 1'b0, 1'b0};
    rgmii_rxd    = rx_current.data[3:0];
    rgmii_rx_ctl = rx_current.enable;
  end

  always @(posedge rx_clk) begin
    #2.0;
    rgmii_rxd    = rx_current.data[7:4];
    rgmii_rx_ctl = rx_current.enable ^ rx_current.error;
  end

  logic [3:0] link_number = '0;

  // From the destination address to the FCS, padded to the minimum size or to `size` bytes.
  function automatic bytes_t ethernet_frame(input bytes_t payload, input logic [47:0] destination,
                                            input logic [15:0] ethertype = ETHERTYPE,
                                            input int size = 64);
    bytes_t  frame;
    logic [31:0] fcs;
    for (int index = 5; index >= 0; index--) frame.push_back(destination[8 * index +: 8]);
    for (int index = 5; index >= 0; index--) frame.push_back(HOST_MAC[8 * index +: 8]);
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    foreach (payload[index]) frame.push_back(payload[index]);
    while (frame.size() < size - 4) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int index = 0; index < 4; index++) frame.push_back(fcs[8 * index +: 8]);
    return frame;
  endfunction

  // error_symbol counts from the first preamble byte, so it can mark the preamble or the SFD.
  // error_value replaces that byte, because RXD may hold anything while RX_ER is asserted.
  // stray_value replaces the byte at stray_symbol without RX_ER.
  // extension is the number of carrier extension byte times behind the FCS.
  task automatic send_raw(input bytes_t payload, input logic [47:0] destination = DEVICE_MAC,
                          input bit bad_fcs = 1'b0, input bit receive_error = 1'b0,
                          input logic [15:0] ethertype = ETHERTYPE, input int preamble = 7,
                          input int error_symbol = -1, input int error_value = -1,
                          input int stray_symbol = -1, input int stray_value = -1,
                          input int size = 64, input int extension = 0);
    bytes_t frame = ethernet_frame(payload, destination, ethertype, size);
    if (bad_fcs) frame[frame.size() - 1] ^= 8'h40;
    for (int index = 0; index <= preamble; index++) begin
      symbol_t symbol = '{index < preamble ? 8'h55 : 8'hD5, 1'b1, index == error_symbol};
      if (symbol.error && error_value >= 0) symbol.data = 8'(error_value);
      if (index == stray_symbol) symbol.data = 8'(stray_value);
      rx_symbols.push_back(symbol);
    end
    foreach (frame[index])
      rx_symbols.push_back('{frame[index], 1'b1, receive_error && index == 30});
    repeat (extension) rx_symbols.push_back('{8'h0F, 1'b0, 1'b1});
    for (int index = 0; index < 12; index++) rx_symbols.push_back('{8'h00, 1'b0, 1'b0});
  endtask

  function automatic bytes_t payload(input int frame_type, input int seq, input int aux,
                                     input bytes_t body, input int length = -1);
    bytes_t data;
    data.push_back(frame_type);
    data.push_back({link_number, 4'h0});
    put16(data, length >= 0 ? length : 8 + body.size());
    put16(data, seq);
    put16(data, aux);
    foreach (body[index]) data.push_back(body[index]);
    return data;
  endfunction

  task automatic send(input bytes_t data);
    if (corrupt_bit >= 0) begin
      data[corrupt_bit / 8] ^= 8'(1 << (corrupt_bit % 8));
      corrupt_bit = -1;
    end
    send_raw(data);
  endtask

  task automatic wait_sent();
    wait (rx_symbols.size() == 0);
    repeat (200) @(posedge core_clk);
  endtask

  // RGMII TRANSMIT MONITOR
  // TXC leaves edge-aligned with the data, so the host samples a quarter period after each edge.
  bytes_t tx_wire;
  bit     tx_active = 1'b0;
  logic [4:0] tx_rise;
  int     frames_seen = 0, frames_bad = 0, status_frames = 0, drop_status = 0, drop_response = 0;
  int     frames_garbled = 0;                    // good FCS but not a well-formed device frame
  bytes_t responses[$], results[$];
  bytes_t last_status;
  realtime last_status_time = 0.0, status_gap = 0.0, link_change_time = 0.0, tx_start_time = 0.0;

  always @(posedge tx_clk) begin
    #2.0;
    tx_rise = {rgmii_tx_ctl, rgmii_txd};
  end

  always @(negedge tx_clk) begin
    #2.0;
    if (tx_rise[4]) begin
      if (!tx_active) tx_start_time = $realtime;
      tx_wire.push_back({rgmii_txd, tx_rise[3:0]});
      tx_active = 1'b1;
    end else if (tx_active) begin
      tx_active = 1'b0;
      take_frame(tx_wire);
      tx_wire = {};
    end
  end

  // Every device frame is a status, response or result frame whose body matches its header.
  function automatic string frame_fault(input bytes_t frame);
    bytes_t      data = frame[14 : frame.size() - 5];
    int          length = get16(data, 2), aux;
    logic [47:0] destination, source;
    for (int index = 0; index < 6; index++) begin
      destination[8 * (5 - index) +: 8] = frame[index];
      source[8 * (5 - index) +: 8]      = frame[6 + index];
    end
    if (destination != HOST_MAC && destination != '1) return $sformatf("destination %h", destination);
    if (source != DEVICE_MAC) return $sformatf("source %h", source);
    if ({frame[12], frame[13]} != ETHERTYPE) return $sformatf("EtherType %h", {frame[12], frame[13]});
    if (length < 8 || length > data.size())
      return $sformatf("type %0d, length %0d in %0d payload bytes", data[0], length, data.size());
    if (frame.size() != (length + 18 > 64 ? length + 18 : 64))
      return $sformatf("%0d frame bytes for length %0d", frame.size(), length);
    aux = get16(data, 6);
    case (data[0])
      TYPE_STATUS:
        if (length != 20 || (data[1] & 8'h0E) != 0)
          return $sformatf("status frame of length %0d, flags %h", length, data[1]);
      TYPE_RESPONSE:
        if ((data[1] & 8'h0F) != 0 || !(aux == 5 || (aux == 2 && length == 16 && get16(data, 10) == 0)))
          return $sformatf("response of length %0d, flags %h, operation %0d", length, data[1], aux);
      TYPE_RESULT:
        if ((data[1] & 8'h0F) != 0 || aux > 160 || length != 12 + 9 * aux || get16(data, 10) != 0)
          return $sformatf("result of length %0d, flags %h, %0d records", length, data[1], aux);
      default:
        return $sformatf("type %0d, flags %h, length %0d", data[0], data[1], length);
    endcase
    return "";
  endfunction

  function automatic void take_frame(input bytes_t wire_bytes);
    bytes_t frame, data;
    int     start = 0, length;
    string  fault;
    logic [31:0] fcs;
    frames_seen++;
    while (start < wire_bytes.size() && wire_bytes[start] == 8'h55) start++;
    if (start != 7 || wire_bytes.size() < start + 65 || wire_bytes[start] != 8'hD5) begin
      frames_bad++;
      return;
    end
    frame = wire_bytes[start + 1 : $];
    fcs = crc32(frame[0 : frame.size() - 5]);
    if (fcs != {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
                frame[frame.size() - 4]}) begin
      frames_bad++;
      return;
    end
    data = frame[14 : frame.size() - 5];
    length = get16(data, 2);
    fault = frame_fault(frame);
    if (fault != "") begin
      frames_garbled++;
      $display("frame with a good FCS at %0t ns is not a device frame: %s", $time, fault);
      if (length > data.size() || {frame[12], frame[13]} != ETHERTYPE ||
          !(data[0] inside {TYPE_STATUS, TYPE_RESPONSE, TYPE_RESULT}))
        frames_bad++;
      return;
    end
    if (length > data.size() || {frame[12], frame[13]} != ETHERTYPE) begin
      frames_bad++;
      return;
    end
    data = data[0 : length - 1];
    case (data[0])
      TYPE_STATUS: begin
        if (drop_status > 0) begin
          drop_status--;
          last_status_time = $realtime;
          return;
        end
        status_frames++;
        status_gap = $realtime - last_status_time;
        last_status_time = $realtime;
        last_status = data;
        if (data[1] >> 4 != link_number) link_change_time = $realtime;
        link_number = data[1] >> 4;
      end
      TYPE_RESPONSE:
        if (drop_response > 0) drop_response--;
        else responses.push_back(data);
      TYPE_RESULT:   results.push_back(data);
      default:       frames_bad++;
    endcase
  endfunction

  function automatic int status_seq();
    return get16(last_status, 4);
  endfunction

  function automatic int status_limit();
    return get16(last_status, 6);
  endfunction

  function automatic int status_register();
    return get32(last_status, 12);
  endfunction

  function automatic int status_errors();
    return get32(last_status, 16);
  endfunction

  task automatic wait_status(input int count = 1);
    int target = status_frames + count;
    for (int cycle = 0; cycle < 200_000 && status_frames < target; cycle++) @(posedge core_clk);
  endtask

  // HOST COMMANDS
  int host_seq = 0;

  task automatic command(input int op, input bytes_t body);
    send(payload(TYPE_COMMAND, host_seq, op, body));
    host_seq++;
  endtask

  // The PHY model checks every register write against the PHY_MDIO writes sent here.
  logic [20:0] mdio_sent[$];

  task automatic register_write(input int address, input int value);
    register_writes('{address}, '{value});
  endtask

  // One command with several writes, executed in order.
  task automatic register_writes(input int addresses[$], input int values[$]);
    bytes_t body;
    foreach (addresses[entry]) begin
      put16(body, addresses[entry]);
      put16(body, 0);
      put32(body, values[entry]);
      if (addresses[entry] == 16'h024 && !values[entry][30])
        mdio_sent.push_back({values[entry][20:16], values[entry][15:0]});
    end
    command(1, body);
  endtask

  task automatic wait_response(output bytes_t data);
    for (int cycle = 0; cycle < 20_000 && responses.size() == 0; cycle++) @(posedge core_clk);
    data = {};
    if (responses.size() != 0) data = responses.pop_front();
  endtask

  task automatic register_read(input int address, output int value);
    bytes_t body, data;
    put16(body, address);
    put16(body, 0);
    command(2, body);
    wait_response(data);
    value = data.size() == 16 ? get32(data, 12) : 32'hDEAD_DEAD;
    if (data.size() != 16)
      $display("read of %h unanswered: host seq %0d, device expects %0d", address, host_seq - 1, status_seq());
    check(data.size() == 16 && get16(data, 8) == address, $sformatf("response to read of %h", address));
  endtask

  // ENGINE STAND-INS
  bytes_t batches[$];
  bytes_t batch_bytes;
  logic [19:0] batch_settings[$];
  logic [19:0] settings_seen;
  bit     batch_settings_steady = 1'b1;
  bit     batch_hold = 1'b0;

  always @(posedge core_clk) begin
    batch_ready <= !batch_hold && ($urandom_range(0, 3) != 0);
    if (batch_valid && batch_ready) begin
      if (batch_bytes.size() == 0)
        settings_seen = {batch_length, batch_stride, batch_budget, batch_mismatch, batch_locate};
      else if (settings_seen != {batch_length, batch_stride, batch_budget, batch_mismatch, batch_locate})
        batch_settings_steady = 1'b0;
      batch_bytes.push_back(batch_data);
      if (batch_last) begin
        batches.push_back(batch_bytes);
        batch_settings.push_back(settings_seen);
        batch_bytes = {};
      end
    end
  end

  int acks[$];
  always @(posedge core_clk)
    if (ack_valid) acks.push_back({ack_resend, ack_seq});

  // Load writes retire some cycles after they are taken, as a bank path would report them.
  // load_idle_lag holds the old load_idle for that many cycles after a handshake, and load_stall
  // keeps load_ready low.
  logic [60:0] loads[$];
  int          load_busy = 0, load_retire_cycles = 40, load_idle_lag = 0, since_handshake = 1000;
  bit          load_stall = 1'b0;
  realtime     last_load_time = 0.0, complete_time = 0.0, command_done_time = 0.0;

  always @(posedge core_clk) begin
    load_ready <= !load_stall && $urandom_range(0, 2) != 0;
    if (load_valid && load_ready) begin
      loads.push_back({load_bank, load_address, load_data});
      load_busy = load_retire_cycles + load_idle_lag;
      since_handshake = 0;
      last_load_time = $realtime;
    end else begin
      if (load_busy > 0) load_busy--;
      since_handshake++;
    end
    if (since_handshake >= load_idle_lag) load_idle <= load_busy == 0;
  end

  logic index_incomplete_seen = 1'b1;
  always @(posedge core_clk) begin
    if (index_incomplete_seen && !dut.registers.index_incomplete) complete_time = $realtime;
    index_incomplete_seen <= dut.registers.index_incomplete;
  end

  logic [61:0] prefixes[$];
  always @(posedge core_clk)
    if (prefix_wvalid) prefixes.push_back({prefix_windex, prefix_wlo, prefix_whi});

  int soft_pulses[4];
  always @(posedge core_clk) begin
    if (soft_reset_rx) soft_pulses[0]++;
    if (soft_reset_tx) soft_pulses[1]++;
    if (soft_reset_core) soft_pulses[2]++;
    if (|soft_reset_sram) soft_pulses[3]++;
  end

  // Result payloads as the collector gives them, with stalls inside the frame. Ready is looked at
  // in the middle of the cycle, so the transfer is at the next rising edge.
  task automatic send_result(input bytes_t data);
    foreach (data[index]) begin
      @(negedge core_clk);
      if ($urandom_range(0, 7) == 0) begin
        result_valid = 1'b0;
        @(negedge core_clk);
      end
      result_valid = 1'b1;
      result_data  = data[index];
      result_last  = index == data.size() - 1;
      while (!result_ready) @(negedge core_clk);
    end
    @(negedge core_clk);
    result_valid = 1'b0;
    result_last  = 1'b0;
  endtask

  // FLASH MODEL
  // Mode 0: the flash takes MOSI at the rising edge and launches MISO after the falling edge.
  wire    flash_clock = dut.flash_clock.MCLK;
  bytes_t flash_written[$];
  bytes_t flash_current;
  logic [7:0] flash_shift = '0, flash_out = 8'hA5;
  int     flash_bits = 0;

  always @(negedge flash_cs_n) begin
    flash_current = {};
    flash_bits = 0;
    flash_out = 8'hA5;
    flash_miso <= flash_out[7];
  end

  always @(posedge flash_cs_n)
    if (flash_current.size() != 0 || flash_bits != 0) flash_written.push_back(flash_current);

  always @(posedge flash_clock)
    if (!flash_cs_n) begin
      flash_shift = {flash_shift[6:0], flash_mosi};
      flash_bits++;
      if (flash_bits % 8 == 0) flash_current.push_back(flash_shift);
    end

  always @(negedge flash_clock)
    if (!flash_cs_n) begin
      if (flash_bits % 8 == 0) flash_out = 8'hA5 + 8'(flash_bits / 8);
      else flash_out = {flash_out[6:0], 1'b0};
      flash_miso <= #6 flash_out[7];
    end

  // PHY MANAGEMENT MODEL
  // The PHY takes a frame only after 32 preamble ones and keeps its place in a frame across any
  // reset of the device, as a real PHY would. It launches each read bit 100 ns after a rising edge.
  logic [15:0] phy_registers[32];
  logic [31:0] mdio_frames[$];
  logic [31:0] mdio_shift = '0;
  logic [4:0]  mdio_address = '0;
  int          mdio_ones = 0, mdio_bits = -1;    // frame bits from ST on, -1 between frames
  int          mdio_ignored = 0;                 // bits left of a frame without a full preamble
  logic        mdio_drive = 1'b0, mdio_value = 1'b1, mdio_reading = 1'b0;
  int          mdc_short = 0, preamble_short = 0, mdio_clash = 0, write_unsent = 0;
  realtime     mdc_edge_time = -1000.0;

  assign phy_mdio = mdio_drive ? mdio_value : 1'bz;
  pullup (phy_mdio);

  initial begin
    for (int index = 0; index < 32; index++) phy_registers[index] = 16'h4100 + 16'(index * 16'h0111);
    phy_registers[2] = 16'h1234;
    phy_registers[9] = 16'h0300;
  end

  // Clause 22 timing and ownership at the pins
  always @(phy_mdc) begin
    if ($realtime - mdc_edge_time < 160.0) begin
      mdc_short++;
      if (phy_mdc) $display("MDC low for %0.1f ns at %0t ns", $realtime - mdc_edge_time, $time);
      else         $display("MDC high for %0.1f ns at %0t ns", $realtime - mdc_edge_time, $time);
    end
    mdc_edge_time = $realtime;
  end

  // Sampled on the core clock, because a two-state simulation shows no contention on the wire.
  always @(posedge core_clk)
    if (mdio_drive && dut.mdio_drive) begin
      if (mdio_clash == 0) $display("device drives MDIO while the PHY does at %0t ns", $time);
      mdio_clash++;
    end

  always @(posedge phy_mdc) begin
    if (mdio_ignored > 0) mdio_ignored--;
    else if (mdio_bits < 0) begin
      if (phy_mdio) mdio_ones++;
      else begin
        if (mdio_ones >= 32) mdio_bits = 0;
        else begin
          preamble_short++;
          mdio_ignored = 31;
          $display("MDIO frame start after %0d preamble ones at %0t ns", mdio_ones, $time);
        end
        mdio_ones = 0;
      end
    end

    if (mdio_bits >= 0) begin
      mdio_shift = {mdio_shift[30:0], phy_mdio};
      mdio_bits++;
      if (mdio_bits == 14) mdio_address = mdio_shift[4:0];
      if (mdio_bits == 15 && mdio_shift[12:11] == 2'b10) begin
        mdio_reading = 1'b1;
        mdio_drive <= #100 1'b1;
        mdio_value <= #100 1'b0;
      end else if (mdio_bits >= 16 && mdio_bits < 32 && mdio_reading) begin
        mdio_value <= #100 phy_registers[mdio_address][31 - mdio_bits];
      end else if (mdio_bits == 32) begin
        if (mdio_reading)
          mdio_frames.push_back({2'b10, mdio_shift[27:18], 4'd0, phy_registers[mdio_address]});
        else begin
          mdio_frames.push_back({mdio_shift[29:28], mdio_shift[27:18], 4'd0, mdio_shift[15:0]});
          if (mdio_shift[29:28] == 2'b01) begin
            if (!({mdio_address, mdio_shift[15:0]} inside {mdio_sent})) begin
              write_unsent++;
              $display("PHY register %0d written with %h, which the host never sent, at %0t ns",
                       mdio_address, mdio_shift[15:0], $time);
            end
            phy_registers[mdio_address] = mdio_shift[15:0];
          end
        end
        mdio_reading = 1'b0;
        mdio_drive <= #100 1'b0;
        mdio_bits = -1;
      end
    end
  end

  // SOFT RESET MODEL
  // Once enabled, a soft reset pulse of rx or core reaches its domain reset as the clock and reset
  // block makes it. Core is asserted after the next core edge, held for eight core cycles and
  // released on the third core edge. rx is taken to rx_clk on two edges and asserted on the third,
  // and released on the fifth rx edge after the eight core cycles.
  bit      follow_soft_resets = 1'b0;
  realtime core_release_time = 0.0;
  int      rx_release_left = 0;                  // receive symbols still queued at the release

  always @(posedge core_clk)
    if (follow_soft_resets && soft_reset_core) begin
      #1 core_rst_n = 1'b0;
      repeat (8) @(posedge core_clk);
      repeat (3) @(posedge core_clk);
      #1 core_rst_n = 1'b1;
      core_release_time = $realtime;
    end

  always @(posedge core_clk)
    if (follow_soft_resets && soft_reset_rx) begin
      fork
        begin
          repeat (3) @(posedge rx_clk);
          #1 rx_rst_n = 1'b0;
        end
        repeat (8) @(posedge core_clk);
      join
      repeat (5) @(posedge rx_clk);
      #1 rx_rst_n = 1'b1;
      rx_release_left = rx_symbols.size();
    end

  // RESET CASES
  task automatic wait_new_link(input logic [3:0] old_link);
    for (int cycle = 0; cycle < 150_000 && link_number == old_link; cycle++) @(posedge core_clk);
    host_seq = 0;
  endtask

  task automatic check_new_link(input logic [3:0] old_link, input string where);
    check(link_number == 4'(old_link + 1) && link_change_time - core_release_time < 20_000.0 &&
          status_seq() == 0 && status_limit() == 8 && (last_status[1] & 8'h01) == 8'h01,
          $sformatf("%s: status frame of the new link within 20 us of the reset (%0.1f us, link %0d, seq %0d)",
                    where, (link_change_time - core_release_time) / 1000.0, link_number, status_seq()));
  endtask

  // An address inside a C array word other than its first byte is undefined.
  task automatic c_array_offsets(input int base);
    int value;
    for (int offset = 1; offset < 4; offset++) begin
      register_write(base, 24'h111111);
      register_read(base + offset, value);
      check(value == 0, $sformatf("C array decode: 0x%03h reads 0 (%h)", base + offset, value));
      register_write(base + offset, 24'hABCDEF);
      register_read(base, value);
      check(value == 24'h111111,
            $sformatf("C array decode: a write to 0x%03h leaves 0x%03h at 0x111111 (%h)", base + offset, base, value));
    end
  endtask

  // Xorshift, so that a draw leaves the simulator's own generator alone
  logic [31:0] draw_state = 32'h1D87_2B41;

  function automatic logic [7:0] draw_byte();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state[7:0];
  endfunction

  task automatic receive_error_ahead(input int error_symbol, input string where, input int preamble = 4,
                                     input int error_value = -1);
    int     errors, value;
    bytes_t body;
    register_read(16'h20C, errors);
    put16(body, 16'h000); put16(body, 0);
    send_raw(payload(TYPE_COMMAND, host_seq, 2, body), DEVICE_MAC, 1'b0, 1'b0, ETHERTYPE, preamble,
             error_symbol, error_value);
    wait_sent();
    repeat (3000) @(posedge core_clk);
    check(responses.size() == 0, $sformatf("RX_ER on %s: the frame is not answered", where));

    // keep the host in step when the frame was taken
    if (responses.size() != 0) begin
      responses = {};
      host_seq++;
    end
    register_read(16'h20C, value);
    check(value[7:0] == errors[7:0] + 1,
          $sformatf("RX_ER on %s: counted as an FCS error (%0d, was %0d)", where, value[7:0], errors[7:0]));
  endtask

  // A register read of ID behind the preamble that send_raw builds from these arguments, which
  // must be dropped and either counted as one FCS error or not counted at all.
  task automatic preamble_case(input string where, input bit counted, input int preamble,
                               input int error_symbol, input int error_value = -1,
                               input int stray_symbol = -1, input int stray_value = -1,
                               input int size = 64);
    int     errors, value;
    bytes_t body;
    register_read(16'h20C, errors);
    put16(body, 16'h000); put16(body, 0);
    send_raw(payload(TYPE_COMMAND, host_seq, 2, body), DEVICE_MAC, 1'b0, 1'b0, ETHERTYPE, preamble,
             error_symbol, error_value, stray_symbol, stray_value, size);
    wait_sent();
    repeat (3000) @(posedge core_clk);
    check(responses.size() == 0, $sformatf("%s: the frame is not answered", where));

    // keep the host in step when the frame was taken
    if (responses.size() != 0) begin
      responses = {};
      host_seq++;
    end
    register_read(16'h20C, value);
    if (counted)
      check(value[7:0] == 8'(errors[7:0] + 1) && value[31:8] == errors[31:8],
            $sformatf("%s: counted as one FCS error and nothing else (ERRORS %h, was %h)", where, value, errors));
    else
      check(value == errors, $sformatf("%s: not counted (ERRORS %h, was %h)", where, value, errors));
  endtask

  // A register read of ID behind `preamble` bytes, with `ahead` byte times of false carrier
  // (RXD 0x0E) and then `gap` idle byte times ahead of it, and `behind` byte times of carrier
  // extension after it. It must be answered and leave ERRORS as it was.
  task automatic answered_case(input string where, input int preamble, input int ahead = 0,
                               input int gap = 0, input int behind = 0);
    int     errors, value;
    bytes_t body, data;
    register_read(16'h20C, errors);
    repeat (ahead) rx_symbols.push_back('{8'h0E, 1'b0, 1'b1});
    repeat (gap) rx_symbols.push_back('{8'h00, 1'b0, 1'b0});
    put16(body, 16'h000); put16(body, 0);
    send_raw(payload(TYPE_COMMAND, host_seq, 2, body), DEVICE_MAC, 1'b0, 1'b0, ETHERTYPE, preamble,
             -1, -1, -1, -1, 64, behind);
    wait_response(data);
    check(data.size() == 16 && get16(data, 8) == 16'h000, $sformatf("%s: the read of ID is answered", where));

    // the sequence moves on only when the read was taken
    if (data.size() != 0) host_seq++;
    register_read(16'h20C, value);
    check(value == errors, $sformatf("%s: not counted (ERRORS %h, was %h)", where, value, errors));
  endtask

  task automatic rx_reset_idle(input bit by_command);
    if (by_command) begin
      register_write(16'h018, 1);
      wait_sent();
    end else begin
      @(posedge core_clk) rx_rst_n = 1'b0;
      repeat (250) @(posedge rx_clk);
      #1 rx_rst_n = 1'b1;
    end
    repeat (200) @(posedge core_clk);
  endtask

  task automatic check_fcs_errors(input int expected, input string step);
    int value;
    register_read(16'h20C, value);
    check(value[7:0] == 8'(expected), $sformatf("FCS error count %s: %0d (expected %0d)", step, value[7:0], 8'(expected)));
  endtask

  // A frame to another station whose payload is junk and then a whole register read of ID to the
  // device, preamble included, so that the outer frame ends with the inner FCS.
  task automatic queue_nested_frame(output int inner_left);
    bytes_t body, inner, outer;
    put16(body, 16'h000); put16(body, 0);
    inner = ethernet_frame(payload(TYPE_COMMAND, host_seq, 2, body), DEVICE_MAC);
    for (int index = 5; index >= 0; index--) outer.push_back(OTHER_MAC[8 * index +: 8]);
    for (int index = 5; index >= 0; index--) outer.push_back(HOST_MAC[8 * index +: 8]);
    outer.push_back(8'h08);
    outer.push_back(8'h00);
    for (int index = 0; index < 30; index++) outer.push_back(8'h80 + 8'(index));
    for (int index = 0; index < 7; index++) outer.push_back(8'h55);
    outer.push_back(8'hD5);
    foreach (inner[index]) outer.push_back(inner[index]);

    for (int index = 0; index < 7; index++) rx_symbols.push_back('{8'h55, 1'b1, 1'b0});
    rx_symbols.push_back('{8'hD5, 1'b1, 1'b0});
    foreach (outer[index]) rx_symbols.push_back('{outer[index], 1'b1, 1'b0});
    for (int index = 0; index < 12; index++) rx_symbols.push_back('{8'h00, 1'b0, 1'b0});
    inner_left = inner.size() + 12;
  endtask

  // The inner SFD leaves the queue when inner_left symbols remain, and junk byte 10 when
  // inner_left + 27 do.
  task automatic rx_reset_in_frame(input int gap, input string where);
    int errors, value, inner_left, seq_before;
    register_read(16'h20C, errors);
    if (gap > 0) begin
      register_write(16'h018, 1);
      for (int index = 12; index < gap; index++) rx_symbols.push_back('{8'h00, 1'b0, 1'b0});
      queue_nested_frame(inner_left);
    end else begin
      queue_nested_frame(inner_left);
      wait (rx_symbols.size() == inner_left + 27);
      rx_rst_n = 1'b0;
      wait (rx_symbols.size() == inner_left + 4);
      @(posedge rx_clk) #1 rx_rst_n = 1'b1;
      rx_release_left = rx_symbols.size();
    end
    seq_before = host_seq;
    wait_sent();
    repeat (3000) @(posedge core_clk);
    check(responses.size() == 0,
          $sformatf("rx reset %s: the read inside the outer frame is not answered (released %0d byte times ahead of the inner SFD)",
                    where, rx_release_left - inner_left));
    check(status_seq() == seq_before,
          $sformatf("rx reset %s: expected seq unchanged (%0d, was %0d)", where, status_seq(), seq_before));

    // keep the host in step when the inner frame was taken
    responses = {};
    host_seq = status_seq();
    register_read(16'h20C, value);
    check(value[7:0] - errors[7:0] <= 1 && value[23:8] == errors[23:8],
          $sformatf("rx reset %s: the outer frame is lost or counted as one FCS error (ERRORS %h, was %h)",
                    where, value, errors));
  endtask

  // Clears the PHY's frame state once MDC has been still for 2 us, so that a case left unfinished
  // by the device does not carry into the next one.
  task automatic mdio_settle();
    while ($realtime - mdc_edge_time < 2000.0) @(posedge core_clk);
    mdio_bits = -1;
    mdio_ones = 0;
    mdio_ignored = 0;
    mdio_reading = 1'b0;
    mdio_drive = 1'b0;
  endtask

  int mdio_case = 0;

  // offset runs from the first MDC edge of the frame to the SOFT_RESET command.
  task automatic core_reset_in_mdio(input bit read, input realtime offset);
    int          clash_before, short_before, preamble_before, unsent_before, value, tries;
    logic [3:0]  old_link = link_number;
    logic [15:0] written = 16'h5A00 + 16'(mdio_case++);
    realtime     start, reset_at;
    bit          mdc_at_reset, phy_in_frame;
    string       where, kind;

    if (read) kind = "read";
    else      kind = "write";
    mdio_settle();
    clash_before = mdio_clash;
    short_before = mdc_short;
    preamble_before = preamble_short;
    unsent_before = write_unsent;
    register_write(16'h024, (read ? 32'h4000_0000 : 32'h0) | 32'd1 << 21 | 32'd7 << 16 | (read ? 0 : written));
    @(posedge phy_mdc) start = $realtime;
    #(offset - ($realtime - start));
    register_write(16'h018, 4);
    wait (!core_rst_n);
    reset_at = $realtime - start;
    mdc_at_reset = phy_mdc;
    where = $sformatf("core reset %0.2f us into an MDIO %s (MDC %0d)", reset_at / 1000.0, kind, mdc_at_reset);
    wait_new_link(old_link);

    // busy while the cut frame still runs
    phy_in_frame = mdio_bits >= 0;
    register_read(16'h024, value);
    if (phy_in_frame && mdio_bits >= 0)
      check(value[31], $sformatf("%s: PHY_MDIO reads busy while the PHY is still in the frame (%h)", where, value));

    register_write(16'h024, 32'h4000_0000 | 32'd1 << 21 | 32'd9 << 16);
    tries = 0;
    do begin
      repeat (500) @(posedge core_clk);
      register_read(16'h024, value);
      tries++;
    end while (value[31] && tries < 40);
    check(!value[31] && value[15:0] == phy_registers[9] && mdio_frames.size() != 0 &&
          mdio_frames[$] == {2'b10, 5'd1, 5'd9, 4'd0, phy_registers[9]},
          $sformatf("%s: read of PHY register 9 on the new link carried out whole (%h, PHY saw %h)",
                    where, value, mdio_frames.size() != 0 ? mdio_frames[$] : 0));
    if (!read)
      check(phy_registers[7] == written,
            $sformatf("%s: the cut write finishes (register 7 %h, sent %h)", where, phy_registers[7], written));
    check(mdc_short == short_before, $sformatf("%s: MDC high and low at least 160 ns", where));
    check(preamble_short == preamble_before, $sformatf("%s: 32 preamble ones ahead of every frame", where));
    check(mdio_clash == clash_before,
          $sformatf("%s: the device never drives MDIO while the PHY does (%0d cycles)", where, mdio_clash - clash_before));
    check(write_unsent == unsent_before, $sformatf("%s: PHY registers written only with values sent", where));
  endtask

  task automatic core_reset_in_command(input int entries, input int position);
    int         addresses[$], values[$];
    int         garbled_before = frames_garbled;
    logic [3:0] old_link = link_number;
    string      where = $sformatf("core reset by a command of %0d writes with SOFT_RESET %0d", entries, position + 1);
    for (int entry = 0; entry < entries; entry++) begin
      addresses.push_back(entry == position ? 16'h018 : 16'h00C);
      values.push_back(entry == position ? 4 : 16 + entry);
    end
    register_writes(addresses, values);
    wait_new_link(old_link);
    check(frames_garbled == garbled_before,
          $sformatf("%s: every frame with a good FCS is a device frame (%0d are not)", where, frames_garbled - garbled_before));
    check_new_link(old_link, where);
    repeat (200) @(posedge core_clk);
  endtask

  // offset runs from the start of the result frame on the wire to the SOFT_RESET command.
  task automatic core_reset_under_result(input realtime offset);
    bytes_t     data, nothing;
    int         garbled_before = frames_garbled, wrong = 0;
    logic [3:0] old_link = link_number;
    string      where = $sformatf("core reset %0.1f us into a result frame", offset / 1000.0);
    data = payload(TYPE_RESULT, 16'h0020, 160, nothing);
    put16(data, 16'h0030); put16(data, 0);
    for (int index = 0; index < 1440; index++) data.push_back(8'(index * 3 + 1));
    data[2] = data.size() & 8'hFF;
    data[3] = data.size() >> 8;
    results = {};
    send_result(data);
    wait (tx_active && tx_wire.size() > 22 && tx_wire[22] == TYPE_RESULT);
    #(offset - ($realtime - tx_start_time));
    register_write(16'h018, 4);
    wait_new_link(old_link);
    foreach (results[index]) if (!same_from(results[index], data, 2)) wrong++;
    check(frames_garbled == garbled_before,
          $sformatf("%s: every frame with a good FCS is a device frame (%0d are not)", where, frames_garbled - garbled_before));
    check(wrong == 0 && results.size() <= 1,
          $sformatf("%s: the frame is sent whole or fails its FCS (%0d results, %0d wrong)", where, results.size(), wrong));
    check_new_link(old_link, where);
    repeat (200) @(posedge core_clk);
  endtask

  // SEQUENCE
  int     value, errors_before, drops_before, frames_before, limit_before, seq_before, pulses_before;
  int     address_before, drawn_value, drawn_symbol;
  int     drawn_lengths[6] = '{0, 1, 2, 4, 6, 7};   // preamble bytes ahead of the drawn values
  logic [4:0] fifo_base;
  bytes_t data, body, expected, none, first, cut_frame;

  initial begin
    void'($value$plusargs("corrupt=%d", corrupt_bit));
    $timeformat(-9, 0, "", 0);

    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    core_base_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    rx_clock_lost = 1'b0;
    #20 rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;

    // LINK START
    wait_status();
    check(status_frames == 1, "status frame after reset");
    check(status_seq() == 0 && status_limit() == 8 && (last_status[1] & 8'h0F) == 8'h01,
          "first status reports sequence 0, limit 8 and the link start");
    check(status_register() == 32'h6, "STATUS reads 0x6 after reset");

    // REGISTERS
    register_read(16'h000, value);
    check(value == 32'h5EED0107, $sformatf("ID reads %h", value));
    check((last_status[1] & 8'h01) == 8'h00, "link start flag clears once a frame is taken");
    register_write(16'h00C, 24);
    register_read(16'h00C, value);
    check(value == 24, "seed length write and read back");
    register_write(16'h00C, 40);
    register_read(16'h00C, value);
    check(value == 24, "out-of-range seed length is refused");
    register_read(16'h20C, value);
    check(value[31:24] == 8'd1, "refused count grows");

    // LOCATE AND THE RECORD BUDGET
    // Writes of one command are checked in order against what the earlier ones left, so CONTROL
    // before RECORD_BUDGET is refused at B = 4 and the budget write then stands alone.
    register_writes('{16'h004, 16'h014}, '{32'h6, 32'd5});
    register_read(16'h004, value);
    check(value == 32'h2, $sformatf("locate refused while B is 4 (CONTROL %h)", value));
    register_read(16'h014, value);
    check(value == 5, $sformatf("budget write behind the refused CONTROL write stands (B %0d)", value));
    register_read(16'h008, value);
    check(value[4] == 1'b1, $sformatf("refused locate sets STATUS bit 4 (%h)", value));
    register_read(16'h20C, value);
    check(value[31:24] == 8'd2, $sformatf("refused locate counted (%0d)", value[31:24]));
    register_write(16'h014, 4);
    register_writes('{16'h014, 16'h004}, '{32'd5, 32'h6});
    register_read(16'h004, value);
    check(value == 32'h6, $sformatf("locate set with B written to 5 first in the same command (CONTROL %h)", value));
    register_read(16'h20C, value);
    check(value[31:24] == 8'd2, $sformatf("locate with B at 5 not counted as refused (%0d)", value[31:24]));
    register_write(16'h014, 4);
    register_read(16'h014, value);
    check(value == 5, $sformatf("B of 4 refused while locate is set (B %0d)", value));
    register_read(16'h008, value);
    check(value[4] == 1'b1, $sformatf("refused budget sets STATUS bit 4 (%h)", value));
    register_read(16'h20C, value);
    check(value[31:24] == 8'd3, $sformatf("refused budget counted (%0d)", value[31:24]));
    register_writes('{16'h014, 16'h014}, '{32'd8, 32'd9});
    register_read(16'h014, value);
    check(value == 8, $sformatf("B of 8 taken and 9 refused while locate is set (B %0d)", value));
    register_writes('{16'h004, 16'h014}, '{32'h2, 32'd4});
    register_read(16'h004, value);
    check(value == 32'h2, $sformatf("locate cleared (CONTROL %h)", value));
    register_read(16'h014, value);
    check(value == 4, $sformatf("B of 4 taken once locate is clear (B %0d)", value));
    register_read(16'h20C, value);
    check(value[31:24] == 8'd4, $sformatf("refused count after the locate cases (%0d)", value[31:24]));
    register_write(16'h044, 24'h123456);
    register_read(16'h044, value);
    check(value == 32'h123456, "C2[1] in load mode");
    register_write(16'h088, 24'hABCDEF);
    register_read(16'h088, value);
    check(value == 32'hABCDEF, "C1[2] in load mode");
    register_read(16'h054, value);
    check(value == 0, "C2[5] reads 0 before any write");
    register_read(16'h044, value);
    check(value == 32'h123456, "C2[1] keeps its value after the C1 write");

    // BAD FRAMES
    errors_before = status_errors();
    body = {};
    put16(body, 16'h00C); put16(body, 0); put32(body, 16);
    send_raw(payload(TYPE_COMMAND, host_seq, 1, body), DEVICE_MAC, 1'b1);
    send_raw(payload(TYPE_COMMAND, host_seq, 1, body), OTHER_MAC);
    send_raw(payload(TYPE_COMMAND, host_seq, 1, body), DEVICE_MAC, 1'b0, 1'b0, 16'h0800);
    send_raw(payload(TYPE_COMMAND, host_seq, 1, body), DEVICE_MAC, 1'b0, 1'b1);
    wait_sent();
    register_read(16'h00C, value);
    check(value == 24, "bad FCS, other address, other EtherType and receive error change nothing");
    register_read(16'h20C, value);
    check(value[7:0] == 8'd2, $sformatf("FCS errors counted (%0d)", value[7:0]));

    send(payload(TYPE_COMMAND, host_seq, 2, {8'h00, 8'h00, 8'h00, 8'h00}, 4));
    send(payload(TYPE_COMMAND, host_seq, 2, {8'h00, 8'h00, 8'h00, 8'h00}, 200));
    send(payload(9, host_seq, 0, none));
    wait_sent();
    register_read(16'h20C, value);
    check(value[23:16] == 8'd3, $sformatf("malformed frames counted (%0d)", value[23:16]));

    frames_before = status_frames;
    send(payload(TYPE_COMMAND, host_seq + 3, 2, {8'h00, 8'h00, 8'h00, 8'h00}));
    wait_status();
    check(status_seq() == host_seq, "out-of-sequence frame is answered with the expected number");
    register_read(16'h20C, value);
    check(value[15:8] == 8'd1, "out-of-sequence frame counted");
    check(responses.size() == 0, "no response to a dropped command");

    // BATCH IN LOAD MODE
    frames_before = status_frames;
    send(payload(TYPE_BATCH, host_seq, 1, {8'd1, 8'h02}));
    wait_status();
    check(status_seq() == host_seq && status_limit() == 8, "batch in load mode is not taken");
    register_read(16'h20C, value);
    check(value[15:8] == 8'd2, $sformatf("batch in load mode counted as dropped (%0d)", value[15:8]));
    register_read(16'h008, value);
    check(value[2] == 1'b1 && batches.size() == 0 && !batch_valid,
          "batch in load mode is not buffered");

    // ACKNOWLEDGEMENTS
    send(payload(TYPE_HOST_ACK, 16'h0123, 0, none));
    send(payload(TYPE_HOST_ACK, 16'h0124, 1, none));
    wait_sent();
    check(acks.size() == 2 && acks[0] == 17'h00123 && acks[1] == 17'h10124,
          "acknowledgements reach the collector with their resend bit");
    acks = {};
    register_read(16'h20C, errors_before);
    send(payload(TYPE_HOST_ACK, 16'h00FF, 0, none));
    send(payload(TYPE_HOST_ACK, 16'h0301, 1, none));
    send(payload(TYPE_HOST_ACK, 16'h8100, 0, none));
    send(payload(TYPE_HOST_ACK, 16'h0100, 0, none));
    send(payload(TYPE_HOST_ACK, 16'h0300, 0, none));
    wait_sent();
    check(acks.size() == 2 && acks[0] == 17'h00100 && acks[1] == 17'h00300,
          "acknowledgements outside the ring are ignored, its two ends are taken");
    register_read(16'h20C, value);
    check(value[23:16] == errors_before[23:16] + 3, "acknowledgements outside the ring counted as malformed");
    acks = {};

    // PREFIX AND SRAM LOADS
    body = {};
    put16(body, 16'h0100); put16(body, 2);
    body.push_back(8'h11); body.push_back(8'h22); body.push_back(8'h33);
    body.push_back(8'h44); body.push_back(8'h55); body.push_back(8'h66);
    body.push_back(8'h77); body.push_back(8'h88); body.push_back(8'h99);
    body.push_back(8'hAA); body.push_back(8'hBB); body.push_back(8'hCC);
    command(4, body);
    wait_sent();
    repeat (50) @(posedge core_clk);
    check(prefixes.size() == 2 && prefixes[0] == {14'h0100, 24'h332211, 24'h665544} &&
          prefixes[1] == {14'h0101, 24'h998877, 24'hCCBBAA}, "prefix write command");

    body = {};
    body.push_back(8'd2); body.push_back(8'd0); put16(body, 3); put32(body, 32'h1FFFFE);
    for (int word = 0; word < 3; word++) begin
      put32(body, 32'h89ABCDE0 + word);
      body.push_back(8'h0A + word);
    end
    register_read(16'h20C, errors_before);
    seq_before = host_seq;
    command(3, body[0 : body.size() - 6]);
    host_seq--;
    command(4, {8'h00, 8'h01, 8'h02, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66});
    wait_sent();
    host_seq = seq_before;
    register_read(16'h20C, value);
    check(value[23:16] == errors_before[23:16] + 2 && loads.size() == 0 && prefixes.size() == 2,
          "SRAM and prefix writes whose body is shorter than their count are malformed");
    load_retire_cycles = 400;
    load_idle_lag = 3;
    command(3, body);
    register_read(16'h110, value);
    check(load_idle, "SRAM write command completes only after its last word is written");
    check(loads.size() == 3 && loads[0] == {2'd2, 21'h1FFFFE, 36'hA89ABCDE0} &&
          loads[2] == {2'd2, 21'h000000, 36'hC89ABCDE2}, "SRAM write command words and addresses");
    check(value == {9'd0, 2'd2, 21'h000001}, "SRAM address wraps within the bank");
    load_retire_cycles = 40;
    load_idle_lag = 0;

    // RECEIVE FIFO OVERFLOW
    // An SRAM write whose word cannot be taken holds the command, the frames behind it wait in
    // the receive FIFO, and the third of three 1,466-byte frames does not fit whole.
    loads = {};
    register_read(16'h20C, errors_before);
    load_stall = 1'b1;
    load_idle_lag = 3;
    body = {};
    body.push_back(8'd1); body.push_back(8'd0); put16(body, 1); put32(body, 32'h000100);
    put32(body, 32'h01234567); body.push_back(8'h08);
    command(3, body);
    seq_before = host_seq;
    for (int frame = 0; frame < 3; frame++) begin
      body = {};
      for (int entry = 0; entry < 180; entry++) begin
        put16(body, 16'h010); put16(body, 0); put32(body, 11 + frame);
      end
      command(1, body);
    end
    wait_sent();
    repeat (500) @(posedge core_clk);
    check(loads.size() == 0 && dut.commands.busy, "SRAM write command holds while its word waits");
    load_stall = 1'b0;
    wait (!dut.commands.busy);
    command_done_time = $realtime;
    for (int cycle = 0; cycle < 20_000 && status_seq() != seq_before + 2; cycle++) @(posedge core_clk);
    repeat (2000) @(posedge core_clk);
    check(loads.size() == 1 && loads[0] == {2'd1, 21'h000100, 36'h801234567}, "held SRAM word written");
    check(command_done_time > last_load_time + load_retire_cycles * 10.0,
          $sformatf("SRAM write completes after its word retires, with load_idle three cycles late (%0t)",
                    command_done_time - last_load_time));
    check(status_seq() == seq_before + 2, $sformatf("two frames that fit are taken, the third is dropped (%0d taken)",
                                                    status_seq() - seq_before));
    host_seq = seq_before + 2;
    register_read(16'h010, value);
    check(value == 12, "the two frames taken were written in order");
    register_read(16'h20C, value);
    check(value[7:0] == errors_before[7:0] && value[23:16] == errors_before[23:16],
          "an overflow is counted neither as an FCS error nor as malformed");
    command(1, body);
    wait_sent();
    register_read(16'h010, value);
    check(value == 13, "dropped frame taken when sent again");
    load_idle_lag = 0;

    // MODE CHANGE
    register_write(16'h004, 3);
    register_read(16'h008, value);
    check(value[0] == 1'b0 && value[1] == 1'b1, "search mode is refused while the index is incomplete");
    // LOAD_COMPLETE behind window writes still in flight
    load_retire_cycles = 300;
    load_idle_lag = 3;
    body = {};
    put16(body, 16'h110); put16(body, 0); put32(body, {9'd0, 2'd3, 21'h000040});
    put16(body, 16'h118); put16(body, 0); put32(body, 32'h5555AAAA);
    put16(body, 16'h01C); put16(body, 0); put32(body, 1);
    command(1, body);
    wait_sent();
    repeat (600) @(posedge core_clk);
    register_read(16'h008, value);
    check(value[1] == 1'b0 && complete_time - last_load_time >= 300 * 10.0,
          $sformatf("LOAD_COMPLETE waits for the window write to retire (%0t after it)",
                    complete_time - last_load_time));
    load_retire_cycles = 40;
    load_idle_lag = 0;

    // SRAM RESET IN LOAD MODE
    @(negedge core_clk) sram_in_reset = 4'b0100;
    repeat (10) @(negedge core_clk);
    register_read(16'h008, value);
    check(value[1] == 1'b1 && value[11:8] == 4'b0100, $sformatf("sram reset in load mode sets index incomplete (STATUS %h)", value));
    sram_in_reset = 4'b0000;
    register_read(16'h008, value);
    check(value[1] == 1'b1 && value[11:8] == 4'b0000, "index incomplete stays after the sram reset ends");
    register_write(16'h01C, 1);
    register_write(16'h004, 3);
    register_read(16'h008, value);
    check(value[2:0] == 3'b101, $sformatf("search mode after load complete (STATUS %h)", value));
    @(negedge core_clk) sram_in_reset = 4'b0001;
    repeat (10) @(negedge core_clk);
    sram_in_reset = 4'b0000;
    register_read(16'h008, value);
    check(value[1] == 1'b0, "sram reset in search mode leaves the index complete");
    errors_before = value;
    register_write(16'h048, 7);
    register_read(16'h048, value);
    check(value == 0, "C2 write refused in search mode");

    // BATCHES
    register_write(16'h00C, 20);
    register_write(16'h010, 10);
    register_read(16'h20C, errors_before);
    send(payload(TYPE_BATCH, host_seq, 1, {8'd20, 8'h00}));
    wait_sent();
    register_read(16'h20C, value);
    check(value[23:16] == errors_before[23:16] + 1 && batches.size() == 0,
          "batch whose read runs past its length is malformed");
    batch_hold = 1'b1;
    body = {8'd3, 8'h10, 8'h32, 8'd0, 8'd1, 8'h03};
    expected = payload(TYPE_BATCH, host_seq, 3, body);
    send(expected);
    host_seq++;
    wait_sent();
    register_write(16'h00C, 30);
    register_write(16'h014, 8);
    register_write(16'h004, 7);
    body = {8'd2, 8'h10};
    send(payload(TYPE_BATCH, host_seq, 1, body));
    host_seq++;
    wait_sent();
    check(status_limit() == 8, "limit holds while batches are buffered");
    limit_before = status_frames;
    batch_hold = 1'b0;
    wait (batches.size() == 2);
    wait_status();
    check(batches[0] == expected,
          "first batch leaves whole, from its header on");
    check(batch_settings[0] == {6'd20, 8'd10, 4'd4, 1'b1, 1'b0}, "first batch keeps the settings it was taken with");
    check(batch_settings[1] == {6'd30, 8'd10, 4'd8, 1'b1, 1'b1}, "second batch takes the later writes");
    register_write(16'h004, 3);
    register_read(16'h004, value);
    check(value == 32'h3, $sformatf("locate cleared in search mode (CONTROL %h)", value));
    check(batch_settings_steady, "settings hold for the whole batch");
    repeat (200) @(posedge core_clk);
    check(status_limit() == 10, $sformatf("limit grows by one per freed slot (%0d)", status_limit()));

    // Nine batches against eight slots, with the batch counts four short of the 16-bit wrap: the
    // limit wraps to 4, batches 0xFFFC to 0x0003 are taken and the ninth is over the limit.
    batch_hold = 1'b1;
    batches = {};
    @(negedge core_clk);
    dut.batches.taken = 16'hFFFC;
    dut.batches.freed = 16'hFFFC;
    for (int batch = 0; batch < 9; batch++) begin
      send(payload(TYPE_BATCH, host_seq, 1, {8'd1, 8'(batch)}));
      host_seq++;
    end
    wait_sent();
    check(status_seq() == host_seq - 1, "the batch over the limit is not taken");
    check(status_limit() == 16'h0004, $sformatf("limit wraps past 65,535 (%h)", status_limit()));
    host_seq--;
    batch_hold = 1'b0;
    wait (batches.size() == 8);
    for (int cycle = 0; cycle < 2000 && status_limit() != 16'h000C; cycle++) @(posedge core_clk);
    check(status_limit() == 16'h000C, $sformatf("limit grows past the wrap (%h)", status_limit()));
    value = 1;
    foreach (batches[batch]) if (batches[batch][9] != 8'(batch)) value = 0;
    check(value == 1, "the eight batches across the wrap leave in order");

    // COMMAND WAITS WHILE ACKNOWLEDGEMENTS FLOW
    engine_idle = 1'b0;
    register_write(16'h004, 2);
    wait_sent();
    seq_before = host_seq;
    drops_before = status_errors() >> 8 & 8'hFF;
    send(payload(TYPE_HOST_ACK, 16'h0200, 0, none));
    send(payload(TYPE_BATCH, host_seq, 1, {8'd1, 8'h02}));
    wait_sent();
    check(acks.size() == 1 && acks[0] == 17'h00200, "acknowledgement acted on while the command waits");
    check((status_register() & 32'h8) != 0, "mode change waiting is reported");
    check(status_seq() == seq_before && (status_errors() >> 8 & 8'hFF) == drops_before + 1,
          "batch dropped while the command waits");
    engine_idle = 1'b1;
    repeat (20) @(posedge core_clk);
    register_read(16'h008, value);
    check(value[0] == 1'b0 && value[3] == 1'b0, "mode change completes once the engine drains");

    // RESULT FRAMES
    data = {};
    data = payload(TYPE_RESULT, 16'h0007, 2, none);
    put16(data, 16'h0011); put16(data, 0);
    for (int index = 0; index < 18; index++) data.push_back(8'(index * 7));
    data[2] = data.size();
    send_result(data);
    repeat (400) @(posedge core_clk);
    check(results.size() == 1 && results[0][1] >> 4 == link_number && same_from(results[0], data, 2),
          "result payload sent whole, padded and with a good FCS");
    results = {};
    data = payload(TYPE_RESULT, 16'h0008, 160, none);
    put16(data, 16'h0012); put16(data, 0);
    for (int index = 0; index < 1440; index++) data.push_back(8'(index));
    data[2] = data.size() & 8'hFF;
    data[3] = data.size() >> 8;
    send_result(data);
    send_result(data);
    repeat (4000) @(posedge core_clk);
    check(results.size() == 2 && same_from(results[0], data, 2) && same_from(results[1], data, 2),
          "two largest result frames leave whole and in turn");

    // LOST STATUS FRAME
    register_write(16'h004, 3);
    wait_sent();
    wait_status();
    batches = {};
    limit_before = status_limit();
    drop_status = 1;
    send(payload(TYPE_BATCH, host_seq, 1, {8'd1, 8'h02}));
    host_seq++;
    wait (batches.size() == 1);
    wait_status();
    check(status_limit() == limit_before + 1 && status_gap < 1_000_500.0,
          $sformatf("a lost status frame is repaired within 1 ms (gap %0t)", status_gap));
    wait_status();
    check(status_gap > 999_000.0 && status_gap < 1_000_500.0, "status frames repeat every millisecond");

    // FLASH GUARD
    body = {};
    put16(body, 6); put16(body, 0);
    body.push_back(8'h02); body.push_back(8'h00); body.push_back(8'h10); body.push_back(8'h00);
    body.push_back(8'hDE); body.push_back(8'hAD);
    register_read(16'h20C, errors_before);
    command(5, body);
    wait_response(data);
    check(data.size() == 8 && flash_written.size() == 0, "program below 0x400000 is refused");
    register_read(16'h20C, value);
    check(value[31:24] == errors_before[31:24] + 1, "refused flash transfer counted");
    body = {};
    put16(body, 4); put16(body, 0);
    body.push_back(8'hD8); body.push_back(8'h3F); body.push_back(8'hFF); body.push_back(8'hFF);
    command(5, body);
    wait_response(data);
    check(data.size() == 8 && flash_written.size() == 0, "erase of the last block below 0x400000 is refused");
    body = {};
    put16(body, 1); put16(body, 0);
    body.push_back(8'hC7);
    command(5, body);
    wait_response(data);
    check(flash_written.size() == 0, "chip erase is refused");
    body = {};
    put16(body, 6); put16(body, 0);
    body.push_back(8'h02); body.push_back(8'h40); body.push_back(8'h00); body.push_back(8'h00);
    body.push_back(8'hDE); body.push_back(8'hAD);
    command(5, body);
    wait_response(data);
    expected = {8'h02, 8'h40, 8'h00, 8'h00, 8'hDE, 8'hAD};
    check(flash_written.size() == 1 && flash_written[0] == expected,
          "program at 0x400000 reaches the flash");
    body = {};
    put16(body, 4); put16(body, 3);
    body.push_back(8'h03); body.push_back(8'h00); body.push_back(8'h00); body.push_back(8'h00);
    command(5, body);
    wait_response(data);
    check(data.size() == 11 && data[8] == 8'hA9 && data[9] == 8'hAA && data[10] == 8'hAB,
          "flash read bytes follow the written ones");
    register_read(16'h20C, errors_before);
    seq_before = host_seq;
    body = {};
    put16(body, 1); put16(body, 1493);
    body.push_back(8'h03);
    command(5, body);
    wait_sent();
    host_seq--;
    register_read(16'h20C, value);
    check(value[23:16] == errors_before[23:16] + 1 && responses.size() == 0,
          "flash read count of 1,493 is malformed");
    check(status_seq() == seq_before + 1, "malformed flash transfer is not taken");
    body = {};
    put16(body, 1); put16(body, 1492);
    body.push_back(8'h03);
    command(5, body);
    for (int cycle = 0; cycle < 400_000 && responses.size() == 0; cycle++) @(posedge core_clk);
    data = responses.size() != 0 ? responses.pop_front() : none;
    check(data.size() == 1500 && data[1499] == 8'(8'hA5 + 1492),
          $sformatf("flash read count of 1,492 answered in one frame (%0d bytes)", data.size()));

    // MDIO
    register_write(16'h024, {2'b01, 5'd1, 5'd4, 16'hBEEF});
    register_write(16'h024, {2'b01, 5'd1, 5'd2, 16'h0000} | 32'h4000_0000);
    do begin
      repeat (1000) @(posedge core_clk);
      register_read(16'h024, value);
    end while (value[31]);
    check(mdio_frames.size() == 2 && mdio_frames[0] == {2'b01, 5'd1, 5'd4, 4'd0, 16'hBEEF},
          $sformatf("MDIO write frame (%0d frames, first %h)", mdio_frames.size(), mdio_frames[0]));
    check(value[15:0] == 16'h1234, $sformatf("MDIO read returns the PHY register (%h)", value[15:0]));

    // RESET OF RX IN MID-FRAME
    body = {};
    put16(body, 16'h010); put16(body, 0); put32(body, 77);
    send(payload(TYPE_COMMAND, host_seq, 1, body));
    wait (rx_symbols.size() < 40);
    rx_rst_n = 1'b0;
    repeat (6) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    wait_sent();
    register_read(16'h010, value);
    check(value == 10, "frame cut by an rx reset is dropped");
    check(status_seq() == host_seq, "link continues after the rx reset");
    register_write(16'h010, 77);
    register_read(16'h010, value);
    check(value == 77, "resent frame taken after the rx reset");

    // RESET OF TX IN MID-FRAME
    results = {};
    frames_before = frames_bad;
    data = payload(TYPE_RESULT, 16'h0009, 100, none);
    put16(data, 16'h0013); put16(data, 0);
    for (int index = 0; index < 900; index++) data.push_back(8'(index + 3));
    data[2] = data.size() & 8'hFF;
    data[3] = data.size() >> 8;
    send_result(data);
    wait (tx_wire.size() > 300);
    tx_rst_n = 1'b0;
    repeat (6) @(posedge tx_clk);
    tx_rst_n = 1'b1;
    repeat (3000) @(posedge core_clk);
    check(frames_bad == frames_before + 1, "frame cut by a tx reset fails at the host");
    check(results.size() == 1 && same_from(results[0], data, 2), "cut frame sent again whole after the tx reset");
    register_read(16'h000, value);
    check(value == 32'h5EED0107, "link works after the tx reset");

    // RESET OF TX WITH A FRAME WAITING
    // A short result frame is committed behind a long one that is on the wire when tx resets.
    results = {};
    frames_before = frames_bad;
    data = payload(TYPE_RESULT, 16'h000A, 100, none);
    put16(data, 16'h0014); put16(data, 0);
    for (int index = 0; index < 900; index++) data.push_back(8'(index + 5));
    data[2] = data.size() & 8'hFF;
    data[3] = data.size() >> 8;
    expected = payload(TYPE_RESULT, 16'h000B, 2, none);
    put16(expected, 16'h0015); put16(expected, 0);
    for (int index = 0; index < 18; index++) expected.push_back(8'(index * 5 + 1));
    expected[2] = expected.size();
    send_result(data);
    send_result(expected);
    wait (tx_wire.size() > 300);
    check(5'(dut.transmit_fifo.committed - dut.transmit_fifo.read_count) >= 5'd2 && results.size() == 0,
          $sformatf("second result frame committed and unsent when tx resets (%0d committed, %0d released)",
                    dut.transmit_fifo.committed, dut.transmit_fifo.read_count));
    tx_rst_n = 1'b0;
    repeat (6) @(posedge tx_clk);
    tx_rst_n = 1'b1;
    repeat (3000) @(posedge core_clk);
    check(frames_bad == frames_before + 1 && results.size() == 2 && same_from(results[0], data, 2) &&
          same_from(results[1], expected, 2),
          $sformatf("cut frame and the frame behind it leave whole and in order after the tx reset (%0d results, %0d bad)",
                    results.size(), frames_bad - frames_before));

    // SOFT RESETS
    register_write(16'h004, 7);
    register_read(16'h004, value);
    check(value == 32'h7, $sformatf("locate set ahead of the core reset (CONTROL %h)", value));
    register_write(16'h018, 32'h0000_00F3);
    register_read(16'h000, value);
    check(soft_pulses[0] == 1 && soft_pulses[1] == 1 && soft_pulses[3] == 1 && soft_pulses[2] == 0,
          "rx, tx and sram soft reset pulses");
    register_write(16'h018, 32'h0000_0004);
    wait (soft_pulses[2] == 1);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    host_seq = 0;
    repeat (3) if ((last_status[1] & 8'h01) == 8'h00) wait_status();
    check(status_seq() == 0 && (last_status[1] & 8'h01) == 8'h01 && link_number == 4'd1,
          $sformatf("status frame after the core reset reports a new link (seq %0d, flags %h)",
                    status_seq(), last_status[1]));
    data = payload(TYPE_COMMAND, 0, 1, {8'h0C, 8'h00, 8'h00, 8'h00, 8'd31, 8'h00, 8'h00, 8'h00});
    data[1] = 8'h00;
    send(data);
    wait_sent();
    register_read(16'h00C, value);
    check(value == 20, "frame of the old link is dropped after the core reset");
    check(status_seq() == 1, "new link takes frames from sequence 0");

    // REGISTERS AFTER THE CORE RESET
    register_read(16'h004, value);
    check(value == 32'h2, $sformatf("CONTROL back to 0x2 (%h)", value));
    register_read(16'h008, value);
    check(value == 32'h6, $sformatf("STATUS back to 0x6 with the index incomplete (%h)", value));
    register_read(16'h010, value);
    check(value == 10, "STRIDE back to 10");
    register_read(16'h014, value);
    check(value == 4, "RECORD_BUDGET back to 4");
    register_read(16'h020, value);
    check(value == 500000, "REPLAY_TIMEOUT back to 500,000");
    register_read(16'h044, value);
    check(value == 0, "C2[1] back to 0");
    register_read(16'h088, value);
    check(value == 0, "C1[2] back to 0");
    register_read(16'h100, value);
    check(value == 0, "PREFIX_ADDR back to 0");
    register_read(16'h110, value);
    check(value == 0, "SRAM_ADDR back to 0");
    register_read(16'h20C, value);
    check(value == 32'h100, $sformatf("ERRORS back to 0, then the frame of the old link (%h)", value));

    // EVENT COUNTERS
    @(negedge core_clk);
    read_done = 1'b1; seed_done = 4'b1011; seed_aborted = 4'b1111; result_resent = 1'b1;
    seed_index_error = 4'b0110;
    @(negedge core_clk);
    read_done = 1'b0; seed_done = 4'b0000; seed_aborted = 4'b0000; result_resent = 1'b0;
    seed_index_error = 4'b0000;
    @(negedge core_clk);
    read_done = 1'b1; seed_done = 4'b0110; seed_aborted = 4'b0100; result_resent = 1'b1;
    seed_index_error = 4'b1111;
    @(negedge core_clk);
    read_done = 1'b1; seed_done = 4'b1000; seed_aborted = 4'b0000; result_resent = 1'b0;
    seed_index_error = 4'b1000;
    @(negedge core_clk);
    read_done = 1'b0; seed_done = 4'b0000; seed_index_error = 4'b0000;
    register_read(16'h200, value);
    check(value == 3, $sformatf("READS_DONE counts its pulses (%0d)", value));
    register_read(16'h204, value);
    check(value == 6, $sformatf("SEEDS_DONE counts every lane's pulses (%0d)", value));
    register_read(16'h208, value);
    check(value == 5, $sformatf("SEEDS_ABORTED counts every lane's pulses (%0d)", value));
    register_read(16'h210, value);
    check(value == 2, $sformatf("RESENT counts its pulses (%0d)", value));
    register_read(16'h218, value);
    check(value == 7, $sformatf("INDEX_ERRORS counts every lane's pulses (%0d)", value));

    // STRAY RECORD WORDS
    @(negedge core_clk) stray_word = 4'b1011;
    @(negedge core_clk) stray_word = 4'b0000;
    @(negedge core_clk) stray_word = 4'b0100;
    @(negedge core_clk) stray_word = 4'b0000;
    register_read(16'h214, value);
    check(value == 4, $sformatf("STRAY_WORDS counts every bank's pulses (%0d)", value));

    // LOST RXC
    register_read(16'h008, value);
    check(value[5] == 1'b0, $sformatf("no RXC loss flagged after the start-up without RXC (STATUS %h)", value));
    @(negedge core_clk) rx_clock_lost = 1'b1;
    repeat (20) @(negedge core_clk);
    rx_clock_lost = 1'b0;
    repeat (2000) @(posedge core_clk);
    register_read(16'h008, value);
    check(value[5] == 1'b1, $sformatf("STATUS bit 5 reports the RXC loss (%h)", value));
    register_read(16'h008, value);
    check(value[5] == 1'b0, $sformatf("STATUS bit 5 clears once read (%h)", value));

    // LOST RESPONSE TO A READ THAT CLEARS
    // The ERRORS read clears STATUS bit 4. A bad frame after it changes ERRORS, so the repeat
    // must return the kept response and not a second reading.
    register_read(16'h20C, errors_before);
    register_write(16'h00C, 40);
    errors_before += 32'h0100_0000;
    register_read(16'h008, value);
    check(value[4] == 1'b1, $sformatf("refused write sets STATUS bit 4 (%h)", value));
    body = {};
    put16(body, 16'h20C); put16(body, 0);
    drop_response = 1;
    command(2, body);
    wait_sent();
    repeat (200) @(posedge core_clk);
    check(drop_response == 0 && responses.size() == 0, "response to the ERRORS read lost on the way");
    send_raw(payload(TYPE_COMMAND, host_seq, 1, none), DEVICE_MAC, 1'b1);
    wait_sent();
    seq_before = status_seq();
    frames_before = status_frames;
    send(payload(TYPE_COMMAND, host_seq - 1, 2, body));
    wait_response(data);
    check(data.size() == 16 && get16(data, 4) == host_seq - 1 && get32(data, 12) == errors_before,
          $sformatf("repeated ERRORS read answered with the first reading (%h, first %h)",
                    data.size() == 16 ? get32(data, 12) : 0, errors_before));
    wait_status();
    check(status_seq() == seq_before, "repeat answered by a status frame, expected number unchanged");
    register_read(16'h20C, value);
    check(value[7:0] == errors_before[7:0] + 1 && value[15:8] == errors_before[15:8],
          $sformatf("the repeat is not counted as dropped, the bad frame is (%h)", value));
    register_read(16'h008, value);
    check(value[4] == 1'b0, "STATUS bit 4 cleared by the one execution of the ERRORS read");

    // LOST RESPONSE TO A STATUS READ
    @(negedge core_clk) rx_clock_lost = 1'b1;
    repeat (20) @(negedge core_clk);
    rx_clock_lost = 1'b0;
    repeat (2000) @(posedge core_clk);
    body = {};
    put16(body, 16'h008); put16(body, 0);
    drop_response = 1;
    command(2, body);
    wait_sent();
    repeat (200) @(posedge core_clk);
    send(payload(TYPE_COMMAND, host_seq - 1, 2, body));
    wait_response(data);
    check(data.size() == 16 && get32(data, 12) & 32'h20, "repeated STATUS read keeps the RXC loss it cleared");
    send(payload(TYPE_COMMAND, host_seq - 1, 2, body));
    wait_response(data);
    check(data.size() == 16 && get32(data, 12) & 32'h20, "a second repeat gives the same response");

    // REPEATED REGISTER WRITE
    // PREFIX_HI stores an entry and steps PREFIX_ADDR, so running it twice would show. Its status
    // frame is lost, and the repeat must be answered by another without a count.
    register_write(16'h100, 16'h0200);
    register_write(16'h104, 24'h000111);
    wait_sent();
    wait_status();
    drops_before = status_errors() >> 8 & 8'hFF;
    prefixes = {};
    body = {};
    put16(body, 16'h108); put16(body, 0); put32(body, 24'h000222);
    drop_status = 1;
    command(1, body);
    wait_sent();
    frames_before = status_frames;
    send(payload(TYPE_COMMAND, host_seq - 1, 1, body));
    wait_sent();
    check(drop_status == 0 && status_frames > frames_before && status_seq() == host_seq &&
          (status_errors() >> 8 & 8'hFF) == drops_before,
          $sformatf("repeated register write answered by a status frame and not counted (drops %0d, were %0d)",
                    status_errors() >> 8 & 8'hFF, drops_before));
    check(responses.size() == 0, "no response to a repeated register write");
    register_read(16'h100, value);
    check(prefixes.size() == 1 && value == 16'h0201,
          $sformatf("repeated PREFIX_HI write stored once (%0d entries, PREFIX_ADDR %h)", prefixes.size(), value));
    register_read(16'h20C, errors_before);
    send(payload(TYPE_COMMAND, host_seq - 3, 1, body));
    wait_sent();
    register_read(16'h20C, value);
    check(value[15:8] == errors_before[15:8] + 1 && prefixes.size() == 1,
          "a command older than the last one is still dropped and counted");

    // RESET OF RX WITH A FRAME COMMITTED
    // The core is still copying a 1,448-byte command when the single PREFIX_HI write behind it
    // is committed to the receive crossing, and the rx reset then cuts a third frame. The cut
    // frame also writes PREFIX_HI, so every execution of either shows as a stored entry.
    register_read(16'h100, address_before);
    register_read(16'h20C, errors_before);
    prefixes = {};
    seq_before = host_seq;
    fifo_base = dut.receive_fifo.committed;
    body = {};
    for (int entry = 0; entry < 180; entry++) begin
      put16(body, 16'h00C); put16(body, 0); put32(body, entry == 179 ? 22 : 21);
    end
    command(1, body);
    body = {};
    put16(body, 16'h108); put16(body, 0); put32(body, 24'h000333);
    command(1, body);
    body = {};
    for (int entry = 0; entry < 19; entry++) begin
      put16(body, 16'h014); put16(body, 0); put32(body, 6);
    end
    put16(body, 16'h108); put16(body, 0); put32(body, 24'h000444);
    cut_frame = payload(TYPE_COMMAND, host_seq, 1, body);
    send(cut_frame);
    wait (rx_symbols.size() < 100);
    check(dut.receive_fifo.committed == 5'(fifo_base + 2) &&
          5'(dut.receive_fifo.read_count - fifo_base) <= 5'd1 && dut.receive_fifo.in_frame,
          $sformatf("register write committed and unread when rx resets in the next frame (%0d committed, %0d released)",
                    5'(dut.receive_fifo.committed - fifo_base), 5'(dut.receive_fifo.read_count - fifo_base)));
    rx_rst_n = 1'b0;
    repeat (6) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    wait_sent();
    for (int cycle = 0; cycle < 20_000 && status_seq() != seq_before + 2; cycle++) @(posedge core_clk);
    repeat (500) @(posedge core_clk);
    check(prefixes.size() >= 1 && prefixes[0][23:0] == 24'h000333,
          "register write committed before the rx reset takes effect after it");
    check(status_seq() == seq_before + 2 && prefixes.size() == 1 && responses.size() == 0,
          $sformatf("status frame shows the committed frame taken and the cut one not (seq +%0d, %0d entries)",
                    status_seq() - seq_before, prefixes.size()));
    send(cut_frame);
    host_seq++;
    wait_sent();
    for (int cycle = 0; cycle < 20_000 && (status_seq() != seq_before + 3 || prefixes.size() < 2); cycle++)
      @(posedge core_clk);
    check(status_seq() == seq_before + 3 && prefixes.size() == 2 && prefixes[1][23:0] == 24'h000444,
          "resent frame taken after the rx reset with a frame committed");
    register_read(16'h100, value);
    check(value == address_before + 2,
          $sformatf("each PREFIX_HI write ran once (PREFIX_ADDR %h, was %h)", value, address_before));
    register_read(16'h00C, value);
    check(value == 22, $sformatf("the long command ran to its last entry (SEED_LENGTH %0d)", value));
    register_read(16'h014, value);
    check(value == 6, $sformatf("the resent frame's writes took effect (RECORD_BUDGET %0d)", value));
    register_read(16'h20C, value);
    check(value[23:8] == errors_before[23:8],
          $sformatf("no frame dropped or malformed around the rx reset (ERRORS %h)", value));

    // SOFT_RESET WHILE A MODE CHANGE WAITS
    // A bank that never answers keeps the engine busy, so only its soft reset lets the mode change
    // complete.
    register_write(16'h01C, 1);
    register_write(16'h004, 3);
    register_read(16'h008, value);
    check(value[0] == 1'b1, $sformatf("search mode before the waiting mode change (STATUS %h)", value));
    engine_idle = 1'b0;
    register_write(16'h004, 2);
    wait_sent();
    wait_status();
    check((status_register() & 32'h8) != 0, "mode change waits for the hung bank");
    seq_before = status_seq();
    drops_before = status_errors() >> 8 & 8'hFF;
    register_write(16'h010, 9);
    wait_sent();
    wait_status();
    check(status_seq() == seq_before && (status_errors() >> 8 & 8'hFF) == drops_before + 1,
          "another register write is dropped while the mode change waits");
    host_seq--;
    pulses_before = soft_pulses[3];
    register_write(16'h018, 32'h0000_0040);
    wait_sent();
    wait_status();
    check(status_seq() == seq_before + 1 && soft_pulses[3] == pulses_before + 1 && soft_reset_sram == 4'b0000,
          $sformatf("SOFT_RESET of bank 2 taken while the mode change waits (expects %0d, %0d pulses)",
                    status_seq(), soft_pulses[3] - pulses_before));
    check((status_register() & 32'h9) == 32'h9, "mode change still waits after the soft reset");
    engine_idle = 1'b1;
    repeat (50) @(posedge core_clk);
    register_read(16'h008, value);
    check(value[0] == 1'b0 && value[3] == 1'b0, $sformatf("mode change completes once the engine drains (%h)", value));
    register_read(16'h010, value);
    check(value == 10, "the write dropped beside the waiting mode change had no effect");

    // INDEX INCOMPLETE WHILE A MODE WRITE TO SEARCH WAITS
    // A bank reset seen in load mode sets index incomplete, which must refuse the waiting write at
    // once and end its command.
    register_read(16'h20C, errors_before);
    engine_idle = 1'b0;
    register_write(16'h004, 3);
    wait_sent();
    wait_status();
    check((status_register() & 32'hB) == 32'h8,
          $sformatf("mode write to search waits in load mode (STATUS %h)", status_register()));
    @(negedge core_clk) sram_in_reset = 4'b0010;
    repeat (4) @(negedge core_clk);
    sram_in_reset = 4'b0000;
    register_read(16'h008, value);
    check(value[4:0] == 5'b10010,
          $sformatf("waiting mode write refused once index incomplete is set (STATUS %h)", value));
    register_read(16'h20C, value);
    check(value[31:24] == errors_before[31:24] + 1,
          $sformatf("refused mode write counted (%0d, was %0d)", value[31:24], errors_before[31:24]));
    engine_idle = 1'b1;
    register_write(16'h01C, 1);

    // A SOFT_RESET taken beside a flash transfer becomes the last command, so its repeat must not
    // be answered with the flash response kept after it.
    body = {};
    put16(body, 1); put16(body, 200);
    body.push_back(8'h03);
    command(5, body);
    repeat (3000) @(posedge core_clk);
    check(dut.commands.waiting, "flash transfer under way");
    pulses_before = soft_pulses[3];
    body = {};
    put16(body, 16'h018); put16(body, 0); put32(body, 32'h0000_0010);
    command(1, body);
    wait_response(data);
    check(data.size() == 208 && soft_pulses[3] == pulses_before + 1,
          $sformatf("SOFT_RESET taken beside a flash transfer (%0d bytes, %0d pulses)", data.size(),
                    soft_pulses[3] - pulses_before));
    send(payload(TYPE_COMMAND, host_seq - 1, 1, body));
    wait_sent();
    repeat (500) @(posedge core_clk);
    check(responses.size() == 0 && soft_pulses[3] == pulses_before + 1,
          "repeat of that SOFT_RESET is not run again and gets no flash response");

    // A core reset taken beside a waiting mode change acts at once and ends it.
    register_write(16'h004, 3);
    wait_sent();
    engine_idle = 1'b0;
    register_write(16'h004, 2);
    wait_sent();
    pulses_before = soft_pulses[2];
    register_write(16'h018, 32'h0000_0004);
    for (int cycle = 0; cycle < 2000 && soft_pulses[2] == pulses_before; cycle++) @(posedge core_clk);
    check(soft_pulses[2] == pulses_before + 1, "core soft reset acts while the mode change waits");
    engine_idle = 1'b1;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    host_seq = 0;
    repeat (3) if ((last_status[1] & 8'h01) == 8'h00) wait_status();
    register_read(16'h008, value);
    check(value == 32'h6 && link_number == 4'd2, $sformatf("new link after the core reset (STATUS %h)", value));

    // C ARRAY DECODE
    // Load mode, where the arrays take writes.
    c_array_offsets(16'h040);
    c_array_offsets(16'h084);

    // RX_ER AHEAD OF THE FRAME
    body = {};
    put16(body, 16'h000); put16(body, 0);
    send_raw(payload(TYPE_COMMAND, host_seq, 2, body), DEVICE_MAC, 1'b0, 1'b0, ETHERTYPE, 4);
    host_seq++;
    wait_response(data);
    check(data.size() == 16 && get16(data, 8) == 16'h000, "a read of ID behind a four-byte preamble is answered");
    receive_error_ahead(2, "the third preamble byte");
    receive_error_ahead(4, "the SFD");

    // RX_ER ON A PREAMBLE BYTE OF ANOTHER VALUE
    // The value and place of the last three are drawn from a fixed seed.
    receive_error_ahead(2, "0x04 as the third of five preamble bytes", 5, 8'h04);
    receive_error_ahead(0, "0x00 as the first preamble byte", 7, 8'h00);
    receive_error_ahead(6, "0xFF as the last preamble byte", 7, 8'hFF);
    receive_error_ahead(0, "0x54 as the only preamble byte", 1, 8'h54);
    for (int draw = 0; draw < 3; draw++) begin
      do drawn_value = draw_byte(); while (drawn_value inside {8'h55, 8'hD5});
      drawn_symbol = draw_byte() % 7;
      receive_error_ahead(drawn_symbol, $sformatf("drawn value 0x%02h as preamble byte %0d of 7",
                                                  drawn_value, drawn_symbol), 7, drawn_value);
    end

    // RX_ER IN THE SFD'S PLACE
    // The frame begins at the destination address behind the byte with RX_ER, so it is 64 bytes
    // long and counted. The values of the drawn cases come from the fixed seed.
    preamble_case("0xE8 with RX_ER in the SFD's place behind 7 preamble bytes", 1'b1, 7, 7, 8'hE8);
    preamble_case("0xE8 with RX_ER in the SFD's place behind 3 preamble bytes", 1'b1, 3, 3, 8'hE8);
    preamble_case("0xE8 with RX_ER as the first byte of the frame", 1'b1, 0, 0, 8'hE8);
    foreach (drawn_lengths[index]) begin
      do drawn_value = draw_byte(); while (drawn_value inside {8'h55, 8'hD5});
      preamble_case($sformatf("drawn value 0x%02h with RX_ER in the SFD's place behind %0d preamble bytes",
                              drawn_value, drawn_lengths[index]), 1'b1, drawn_lengths[index],
                    drawn_lengths[index], drawn_value);
    end
    preamble_case("0x55 with RX_ER in the SFD's place behind 7 preamble bytes", 1'b1, 7, 7, 8'h55);
    preamble_case("0xD5 with RX_ER as the first byte of the frame", 1'b1, 0, 0, 8'hD5);

    // FRAME LENGTH BEHIND RX_ER
    // The length runs from where the frame begins, so the byte with RX_ER in the SFD's place is
    // not part of it. A stray 0x33 begins the frame ahead of the SFD and makes it 68 bytes long
    // at preamble byte 3 ahead of a 63-byte frame, and 64 or 63 bytes long right ahead of the
    // SFD with a frame of 62 or 61 bytes.
    preamble_case("a 63-byte frame behind 0xE8 with RX_ER in the SFD's place", 1'b0, 7, 7, 8'hE8,
                  -1, -1, 63);
    preamble_case("RX_ER on preamble byte 1, then 0x33 as byte 3 ahead of a 63-byte frame", 1'b1, 7, 1, -1,
                  3, 8'h33, 63);
    preamble_case("RX_ER on preamble byte 2, then 0x33 as byte 6 ahead of a 62-byte frame", 1'b1, 7, 2, -1,
                  6, 8'h33, 62);
    preamble_case("RX_ER on preamble byte 2, then 0x33 as byte 6 ahead of a 61-byte frame", 1'b0, 7, 2, -1,
                  6, 8'h33, 61);

    // PREAMBLE BYTE OF ANOTHER VALUE WITHOUT RX_ER
    preamble_case("0x33 without RX_ER as the first of 7 preamble bytes", 1'b0, 7, -1, -1, 0, 8'h33);
    preamble_case("0x33 without RX_ER as the fourth of 7 preamble bytes", 1'b0, 7, -1, -1, 3, 8'h33);
    preamble_case("0x33 without RX_ER as the last of 7 preamble bytes", 1'b0, 7, -1, -1, 6, 8'h33);
    preamble_case("0x33 without RX_ER in the SFD's place behind 7 preamble bytes", 1'b0, 7, -1, -1, 7, 8'h33);

    // FALSE CARRIER AND CARRIER EXTENSION
    answered_case("false carrier of 4 byte times, then 12 idle ones ahead of the frame", 7, 4, 12);
    answered_case("false carrier of 20 byte times, then 12 idle ones ahead of the frame", 7, 20, 12);
    answered_case("false carrier of 4 byte times right ahead of the preamble", 7, 4);
    answered_case("false carrier of 1 byte time right ahead of the preamble", 7, 1);
    answered_case("false carrier of 4 byte times right ahead of the SFD without preamble", 0, 4);
    answered_case("carrier extension of 1 byte time behind the FCS", 7, 0, 0, 1);
    answered_case("carrier extension of 4 byte times behind the FCS", 7, 0, 0, 4);

    // LONG PREAMBLES
    answered_case("8 preamble bytes", 8);
    answered_case("15 preamble bytes", 15);
    preamble_case("RX_ER on preamble byte 12 of 15", 1'b1, 15, 12);
    preamble_case("0xE8 with RX_ER in the SFD's place behind 15 preamble bytes", 1'b1, 15, 15, 8'hE8);

    // FCS ERRORS ACROSS RX RESETS
    follow_soft_resets = 1'b1;
    register_read(16'h20C, errors_before);
    body = {};
    put16(body, 16'h00C); put16(body, 0); put32(body, 16);
    send_raw(payload(TYPE_COMMAND, host_seq, 1, body), DEVICE_MAC, 1'b1);
    wait_sent();
    check_fcs_errors(errors_before[7:0] + 1, "after a bad frame");
    rx_reset_idle(1'b1);
    check_fcs_errors(errors_before[7:0] + 1, "after an rx soft reset");
    rx_reset_idle(1'b0);
    check_fcs_errors(errors_before[7:0] + 1, "after a second rx reset");
    send_raw(payload(TYPE_COMMAND, host_seq, 1, body), DEVICE_MAC, 1'b1);
    wait_sent();
    check_fcs_errors(errors_before[7:0] + 2, "after a second bad frame");
    rx_reset_idle(1'b0);
    check_fcs_errors(errors_before[7:0] + 2, "after a third rx reset");
    rx_reset_idle(1'b1);
    check_fcs_errors(errors_before[7:0] + 2, "after a fourth rx reset");

    // FRAME START INSIDE A FRAME AFTER AN RX RESET
    // Where the reset ends in the frame depends on the command's latency, so the gap is swept.
    for (int gap = 21; gap <= 45; gap += 4)
      rx_reset_in_frame(gap, $sformatf("by SOFT_RESET %0d byte times ahead of the frame", gap));
    rx_reset_in_frame(0, "held from junk byte 10 to the inner preamble");

    // CORE RESET IN A MANAGEMENT FRAME
    for (int step = 0; step < 6; step++) core_reset_in_mdio(1'b0, 12_800.0 + step * 2_170.0);
    for (int step = 0; step < 3; step++) core_reset_in_mdio(1'b1, 19_000.0 + step * 2_170.0);

    // CORE RESET WITH A FRAME ON THE WIRE
    for (int entries = 3; entries <= 4; entries++)
      for (int position = 0; position < entries; position++) core_reset_in_command(entries, position);
    for (int step = 0; step < 6; step++) core_reset_under_result(step < 5 ? 200.0 + step * 2_200.0 : 11_000.0);

    check(frames_garbled == 0, $sformatf("every frame with a good FCS over the run is a device frame (%0d are not)",
                                         frames_garbled));
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  end

  initial begin
    #30_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    exit(1);
  end
endmodule
