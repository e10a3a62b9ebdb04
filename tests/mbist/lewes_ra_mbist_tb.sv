`timescale 1ns/1ps
module lewes_ra_mbist_tb;

  localparam real HOST_PERIOD = 10.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int RESET_CYCLES = 10;
  localparam int CLEAR_CYCLES = 300;
  localparam int POLL_LIMIT = 200;
  localparam string DUT_PATH = "lewes_ra_mbist_tb.dut.";

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  // the release's IDCODE, version 1 unless +idcode gives another
  logic [31:0] idcode = 32'h10A01001;
  initial void'($value$plusargs("idcode=%h", idcode));
  // the release's macro count, 19 unless +macros gives another
  int expected_macros = 19;
  initial void'($value$plusargs("macros=%d", expected_macros));

  logic        clk;
  logic        rst_n;
  logic        fail_ready;
  logic        kill_valid;
  logic [9:0]  kill_device;
  logic        host_clk;
  logic        host_rst_n;
  logic        res_valid;
  logic [63:0] res_data;
  logic        tck;
  logic        trst_n;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [8:0]  scan_out;

  // mbist mode: scan off, fail link idle
  lewes_ra dut (
    .clk(clk),
    .rst_n(rst_n),
    .fail_valid(1'b0),
    .fail_ready(fail_ready),
    .fail_data(96'h0),
    .kill_valid(kill_valid),
    .kill_device(kill_device),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // clocks at unrelated phases, clk at speed
  real clk_period;

  initial begin
    clk = 1'b0;
    clk_period = 7.518;
    void'($value$plusargs("period_ns=%f", clk_period));
    $display("mbist: clk %0.3f ns, host_clk %0.3f ns, tck %0.3f ns", clk_period, HOST_PERIOD, TCK_PERIOD);
    #(2.21);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    host_clk = 1'b0;
    #(4.07);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    #(11.3);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  longint core_edges;

  always @(posedge clk) core_edges <= core_edges + 1;

  // fault selection
  // The run's row of the fault list names the macro, the fault class, the pin (or a coupling fault's word pair),
  // its bit and the stuck level, and the group that must fail. Every macro model asks here at time zero whether
  // it carries the fault. A path is compared without the escapes of the netlist's flattened names.
  string fault_name = "";
  string fault_macro = "";
  string fault_class = "";
  string fault_pin = "";
  int    fault_bit;
  int    fault_stuck;
  string expect_group = "";
  string macros [$];
  int    planted;
  bit    options_read;

  function automatic string plain(string path);
    string result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") result = {result, path.substr(index, index)};
    end
    return result;
  endfunction

  function automatic void read_options();
    string list;
    int    file;
    string line;
    string field [6];
    int    rows;
    int    open;
    if (options_read) return;
    options_read = 1'b1;
    if (!$value$plusargs("faults=%s", list)) $fatal(1, "mbist: no fault list given (+faults)");
    if (!$value$plusargs("fault=%s", fault_name)) $fatal(1, "mbist: no fault given (+fault)");
    file = $fopen(list, "r");
    if (file == 0) $fatal(1, "mbist: cannot read %s", list);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %s %s %s %s %s", field[0], field[1], field[2], field[3], field[4], field[5]) != 6) continue;
      if (field[0] != fault_name) continue;
      rows++;
      expect_group = field[5];
      if (field[1] == "-") continue;
      fault_macro = field[1];
      fault_class = field[2];
      fault_pin = field[3];
      fault_bit = 0;
      open = -1;
      for (int index = 0; index < field[3].len(); index++) begin
        if (field[3][index] == "[") open = index;
      end
      if (open > 0) begin
        fault_pin = field[3].substr(0, open - 1);
        fault_bit = field[3].substr(open + 1, field[3].len() - 2).atoi();
      end
      if (field[4] != "0" && field[4] != "1") $fatal(1, "mbist: stuck level %s of %s", field[4], fault_name);
      fault_stuck = field[4].atoi();
    end
    $fclose(file);
    if (rows != 1) $fatal(1, "mbist: %0d rows for %s in %s", rows, fault_name, list);
  endfunction

  function automatic bit plant(string path, output string kind, output string pin, output int position,
      output logic stuck);
    string relative;
    read_options();
    relative = plain(path);
    if (relative.substr(0, DUT_PATH.len() - 1) != DUT_PATH) $fatal(1, "mbist: macro %s outside the design", relative);
    relative = relative.substr(DUT_PATH.len(), relative.len() - 1);
    macros.push_back(relative);
    kind = fault_class;
    pin = fault_pin;
    position = fault_bit;
    stuck = fault_stuck[0];
    if (fault_macro == "" || relative != fault_macro) return 1'b0;
    planted++;
    if (kind == "coupling") begin
      $display("mbist: fault %s at %s words %s bit %0d, coupled to %0d", fault_name, relative, pin, position, stuck);
    end else begin
      $display("mbist: fault %s at %s %s[%0d] stuck at %0d", fault_name, relative, pin, position, stuck);
    end
    return 1'b1;
  endfunction

  // expected report
  // Status bit 0 is done, bit 1 the fail buffer and bit 2 + k lane k.
  function automatic logic [7:0] expected_status(string group);
    case (group)
      "none": return 8'h01;
      "buffer": return 8'h03;
      "lane0": return 8'h05;
      "lane1": return 8'h09;
      "lane2": return 8'h11;
      "lane3": return 8'h21;
      default: $fatal(1, "mbist: unknown group %s", group);
    endcase
  endfunction

  function automatic string groups(logic [7:0] status);
    string result = "";
    if ($isunknown(status)) return "unknown";
    if (status[1]) result = {result, " buffer"};
    for (int lane = 0; lane < 4; lane++) begin
      if (status[2 + lane]) result = {result, $sformatf(" lane%0d", lane)};
    end
    if (status[7:6] != 2'b00) result = {result, " bits 7:6"};
    return (result == "") ? "none" : result.substr(1, result.len() - 1);
  endfunction

  // report path cut at a lane's fail flag
  int cut_lane = -1;

  initial begin
    if ($value$plusargs("cut_lane=%d", cut_lane)) begin
      $display("mbist: fail flag of lane %0d held low", cut_lane);
      case (cut_lane)
        0: force dut.u_lane0.mbist_fail = 1'b0;
        1: force dut.u_lane1.mbist_fail = 1'b0;
        2: force dut.u_lane2.mbist_fail = 1'b0;
        3: force dut.u_lane3.mbist_fail = 1'b0;
        default: $fatal(1, "mbist: no lane %0d", cut_lane);
      endcase
    end
  end

  // tester side of the TAP
  // TMS and TDI change on the falling edge of tck, and TDO is strobed just before the rising edge.
  task automatic tap_cycle(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2.0 - 2.0);
    tdo = tap_tdo;
    @(posedge tck);
  endtask

  task automatic tap_reset();
    logic tdo;
    trst_n = 1'b0;
    repeat (3) tap_cycle(1'b1, 1'b0, tdo);
    trst_n = 1'b1;
    repeat (5) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // from Run-Test/Idle through one scan of IR or DR back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, tdo);
    if (instruction) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  int errors;

  task automatic error(string text);
    errors++;
    $display("mbist: error: %s", text);
  endtask

  task automatic load_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'h0, code}, captured);
    if (captured[1:0] !== 2'b01) error($sformatf("instruction register captured %b", captured[3:0]));
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [31:0] captured;
    tap_scan(1'b0, 8, 32'h0, captured);
    status = captured[7:0];
  endtask

  task automatic write_start(logic start);
    logic [31:0] captured;
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, {31'h0, start}, captured);
  endtask

  // test sequence
  logic [7:0] status;
  logic [7:0] wanted;
  logic [31:0] captured;
  longint     start_edge;
  longint     run_cycles;
  int         polls;

  initial begin
    read_options();
    wanted = expected_status(expect_group);
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    trst_n = 1'b0;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge host_clk);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    start_edge = core_edges;

    // TAP reset and IDCODE while the lanes clear their contexts
    tap_reset();
    tap_scan(1'b0, 32, 32'h0, captured);
    if (captured !== idcode) error($sformatf("IDCODE %08h, expected %08h", captured, idcode));
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== 8'h00) error($sformatf("MBIST_STATUS %02h before the run", status));
    while (core_edges - start_edge < CLEAR_CYCLES) @(posedge clk);

    // run
    write_start(1'b0);
    write_start(1'b1);
    start_edge = core_edges;
    load_instruction(IR_MBIST_STATUS);
    status = 8'h00;
    polls = 0;
    while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
      read_status(status);
      polls++;
    end
    run_cycles = core_edges - start_edge;
    read_status(status);
    $display("mbist: done after %0d polls, about %0d clk cycles from start, status %02h (%s)", polls,
      run_cycles, status, groups(status));
    if (status[0] !== 1'b1) error("done never set");
    if (status !== wanted) begin
      error($sformatf("status %02h names %s failing, expected %02h (%s)", status, groups(status), wanted,
        expect_group));
    end

    // clear start, then the core reset that the run needs afterwards
    write_start(1'b0);
    load_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== 8'h00) error($sformatf("MBIST_STATUS %02h after start cleared", status));
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // macros seen in the netlists
    foreach (macros[index]) $display("mbist: macro %s", macros[index]);
    if (macros.size() != expected_macros) begin
      error($sformatf("%0d macros in the netlists, expected %0d", macros.size(), expected_macros));
    end
    if (planted != (fault_macro != "")) error($sformatf("fault %s planted at %0d macros", fault_name, planted));

    if (errors == 0) begin
      $display("MBIST PASS %s: %s failing, as expected", fault_name, groups(wanted));
    end else begin
      $display("MBIST FAIL %s: %0d errors", fault_name, errors);
      $error("mbist: %s failed", fault_name);
    end
    $finish;
  end

  initial begin
    #(300us);
    $display("MBIST FAIL %s: time-out", fault_name);
    $fatal(1, "mbist: time-out");
  end

endmodule

config lewes_ra_mbist_config;
  design work.lewes_ra_mbist_tb;
  default liblist work;
  cell RM_IHPSG13_2P_256x32_c2_bm_bist use sram_fault_config:config;
endconfig

config sram_fault_config;
  design fault.RM_IHPSG13_2P_256x32_c2_bm_bist;
  default liblist work;
endconfig
