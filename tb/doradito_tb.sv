`timescale 1ns/1ps
// Top-level testbench of the Doradito slice
module doradito_tb;
  import doradito_ref_pkg::*;
  import doradito_tb_pkg::*;

  // clocks
  real  mclk_period;
  real  uclk_period;
  real  hclk_period;
  real  tclk_period;
  bit   mclk_run;
  bit   uclk_run;
  bit   hclk_run;
  bit   tclk_run;
  logic mclk;
  logic uclk;
  logic hclk;
  logic tclk;

  // pins driven by the tests
  logic mclk_rst_n;
  logic uclk_rst_n;
  logic hclk_rst_n;
  logic dfi_init_complete;
  logic scan_en;
  logic [31:0] scan_in;
  logic test_mode;
  logic test_double_pulse;
  bit   models_on;

  // slice ports
  logic         mesh_req_valid;
  logic         mesh_req_opcode;
  logic [41:0]  mesh_req_addr;
  logic [7:0]   mesh_req_id;
  logic [255:0] mesh_req_data;
  logic         mesh_req_last;
  logic         mesh_req_credit;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_opcode;
  logic [7:0]   mesh_rsp_id;
  logic [255:0] mesh_rsp_data;
  logic         mesh_rsp_last;
  logic         mesh_rsp_poison;
  logic         mesh_rsp_credit;
  logic         mesh_fill_valid;
  logic [3:0]   mesh_fill_id;
  logic [255:0] mesh_fill_data;
  logic         mesh_fill_last;
  logic         mesh_fill_poison;
  logic         mesh_fill_credit;
  logic         mesh_mrq_valid;
  logic         mesh_mrq_opcode;
  logic [41:0]  mesh_mrq_addr;
  logic [3:0]   mesh_mrq_id;
  logic [255:0] mesh_mrq_data;
  logic         mesh_mrq_last;
  logic         mesh_mrq_poison;
  logic         mesh_mrq_credit;
  logic [2:0]   dfi_cmd;
  logic [3:0]   dfi_bank;
  logic [7:0]   dfi_address;
  logic [255:0] dfi_wrdata;
  logic [31:0]  dfi_wrdata_ecc;
  logic         dfi_wrdata_en;
  logic         dfi_rddata_en;
  logic [255:0] dfi_rddata;
  logic [31:0]  dfi_rddata_ecc;
  logic         dfi_rddata_valid;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         err_irq;
  logic [31:0]  scan_out;

  // Pins that the tests drive. The tests run in class methods, whose writes to module variables
  // do not wake the design's continuous assignments, so a module process applies them.
  logic         pin_value [string];
  event         pins_changed;

  // Pins never change in the same picosecond as a clock edge, where the design and the models
  // could see them in either order.
  realtime      mclk_next_edge;
  realtime      uclk_next_edge;
  realtime      hclk_next_edge;
  realtime      tclk_next_edge;

  function automatic bit near(realtime next_edge, real period);
    realtime gap;
    gap = next_edge - $realtime;
    return (gap < 0.002 && gap > -0.002) || (gap - period / 2.0 < 0.002 && gap - period / 2.0 > -0.002);
  endfunction

  always @(pins_changed) begin
    while (near(mclk_next_edge, mclk_period) || near(uclk_next_edge, uclk_period)
           || near(hclk_next_edge, hclk_period) || near(tclk_next_edge, tclk_period)) #0.001;
    mclk_rst_n = pin_value["mclk_rst_n"];
    uclk_rst_n = pin_value["uclk_rst_n"];
    hclk_rst_n = pin_value["hclk_rst_n"];
    dfi_init_complete = pin_value["dfi_init_complete"];
    scan_en = pin_value["scan_en"];
    test_mode = pin_value["test_mode"];
    test_double_pulse = pin_value["test_double_pulse"];
    models_on = pin_value["models_on"];
    u_ahb.enable = pin_value["models_on"];
  end

  // mclk_rst_n falls on an exact phase, which drive_pin avoids: on the next rising edge of uclk
  // (1) or mclk (2), in the same time step, or after a delay (0). A zero delay is skipped and
  // not written as #0, because after #0 Verilator applied the fall to the design's
  // asynchronous clears only at the next clock edge.
  int           edge_reset_clock;
  realtime      edge_reset_delay;
  event         edge_reset_go;

  always @(edge_reset_go) begin
    if (edge_reset_clock == 1) @(posedge uclk);
    else if (edge_reset_clock == 2) @(posedge mclk);
    else if (edge_reset_delay > 0) #(edge_reset_delay);
    edge_reset_time = $realtime;
    pin_value["mclk_rst_n"] = 1'b0;
    mclk_rst_n = 1'b0;
  end

  // Fast clock edges and output changes during one capture. An output of a fast domain may move
  // only on the rising edges that carry the capture pulses.
  bit           capture_watch;
  realtime      uclk_rises [$];
  realtime      mclk_rises [$];
  realtime      credit_moves [$];
  realtime      command_moves [$];

  always @(posedge uclk) if (capture_watch) uclk_rises.push_back($realtime);
  always @(posedge mclk) if (capture_watch) mclk_rises.push_back($realtime);
  always @(mesh_req_credit) if (capture_watch) credit_moves.push_back($realtime);
  always @(dfi_cmd) if (capture_watch) command_moves.push_back($realtime);

  // DFI commands
  localparam logic [2:0] DFI_NOP  = 3'd0;
  localparam logic [2:0] DFI_ACT  = 3'd1;
  localparam logic [2:0] DFI_RD   = 3'd2;
  localparam logic [2:0] DFI_WR   = 3'd3;
  localparam logic [2:0] DFI_PRE  = 3'd4;
  localparam logic [2:0] DFI_PREA = 3'd5;
  localparam logic [2:0] DFI_REF  = 3'd6;

  // run settings
  string        test_name;
  int unsigned  seed;
  realtime      watchdog_ns;
  bit           settings_done;
  rng           random;

  // register shadow and the mclk copy of the configuration
  logic [31:0]  shadow [logic [11:0]];
  timing_regs_t copy_timing;
  logic [7:0]   copy_way_mask;
  logic [3:0]   copy_slice;

  doradito dut (
    .mclk              (mclk),
    .mclk_rst_n        (mclk_rst_n),
    .uclk              (uclk),
    .uclk_rst_n        (uclk_rst_n),
    .hclk              (hclk),
    .hclk_rst_n        (hclk_rst_n),
    .tclk              (tclk),
    .mesh_req_valid    (mesh_req_valid),
    .mesh_req_opcode   (mesh_req_opcode),
    .mesh_req_addr     (mesh_req_addr),
    .mesh_req_id       (mesh_req_id),
    .mesh_req_data     (mesh_req_data),
    .mesh_req_last     (mesh_req_last),
    .mesh_req_credit   (mesh_req_credit),
    .mesh_rsp_valid    (mesh_rsp_valid),
    .mesh_rsp_opcode   (mesh_rsp_opcode),
    .mesh_rsp_id       (mesh_rsp_id),
    .mesh_rsp_data     (mesh_rsp_data),
    .mesh_rsp_last     (mesh_rsp_last),
    .mesh_rsp_poison   (mesh_rsp_poison),
    .mesh_rsp_credit   (mesh_rsp_credit),
    .mesh_fill_valid   (mesh_fill_valid),
    .mesh_fill_id      (mesh_fill_id),
    .mesh_fill_data    (mesh_fill_data),
    .mesh_fill_last    (mesh_fill_last),
    .mesh_fill_poison  (mesh_fill_poison),
    .mesh_fill_credit  (mesh_fill_credit),
    .mesh_mrq_valid    (mesh_mrq_valid),
    .mesh_mrq_opcode   (mesh_mrq_opcode),
    .mesh_mrq_addr     (mesh_mrq_addr),
    .mesh_mrq_id       (mesh_mrq_id),
    .mesh_mrq_data     (mesh_mrq_data),
    .mesh_mrq_last     (mesh_mrq_last),
    .mesh_mrq_poison   (mesh_mrq_poison),
    .mesh_mrq_credit   (mesh_mrq_credit),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_ecc    (dfi_wrdata_ecc),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_ecc    (dfi_rddata_ecc),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_complete (dfi_init_complete),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .err_irq           (err_irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .test_mode         (test_mode),
    .test_double_pulse (test_double_pulse)
  );

  doradito_mesh u_mesh (
    .uclk             (uclk),
    .enable           (models_on),
    .mclk_rst_n       (mclk_rst_n),
    .uclk_rst_n       (uclk_rst_n),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_opcode  (mesh_req_opcode),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_id      (mesh_req_id),
    .mesh_req_data    (mesh_req_data),
    .mesh_req_last    (mesh_req_last),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_opcode  (mesh_rsp_opcode),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_data    (mesh_rsp_data),
    .mesh_rsp_last    (mesh_rsp_last),
    .mesh_rsp_poison  (mesh_rsp_poison),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_fill_valid  (mesh_fill_valid),
    .mesh_fill_id     (mesh_fill_id),
    .mesh_fill_data   (mesh_fill_data),
    .mesh_fill_last   (mesh_fill_last),
    .mesh_fill_poison (mesh_fill_poison),
    .mesh_fill_credit (mesh_fill_credit),
    .mesh_mrq_valid   (mesh_mrq_valid),
    .mesh_mrq_opcode  (mesh_mrq_opcode),
    .mesh_mrq_addr    (mesh_mrq_addr),
    .mesh_mrq_id      (mesh_mrq_id),
    .mesh_mrq_data    (mesh_mrq_data),
    .mesh_mrq_last    (mesh_mrq_last),
    .mesh_mrq_poison  (mesh_mrq_poison),
    .mesh_mrq_credit  (mesh_mrq_credit)
  );

  doradito_dram u_dram (
    .mclk              (mclk),
    .enable            (models_on),
    .mclk_rst_n        (mclk_rst_n),
    .uclk_rst_n        (uclk_rst_n),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_ecc    (dfi_wrdata_ecc),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_ecc    (dfi_rddata_ecc),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_complete (dfi_init_complete)
  );

  doradito_ahb u_ahb (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .err_irq       (err_irq)
  );

  // run settings, then the clocks
  initial begin
    settings_done = 1'b0;
    mclk_next_edge = 0;
    uclk_next_edge = 0;
    hclk_next_edge = 0;
    tclk_next_edge = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", mclk_period)) mclk_period = 1.111;
    uclk_period = 0.909;
    hclk_period = 4.0;
    tclk_period = 10.0;
    watchdog_ns = 400_000.0;
    random = new(64'(seed) ^ 64'h5EED_0000_0000);
    u_mesh.random = new(64'(seed) ^ 64'h3E54);
    mclk_run = 1'b1;
    uclk_run = 1'b1;
    hclk_run = 1'b1;
    tclk_run = 1'b1;
    mclk = 1'b0;
    uclk = 1'b0;
    hclk = 1'b0;
    tclk = 1'b0;
    mclk_rst_n = 1'b1;
    uclk_rst_n = 1'b1;
    hclk_rst_n = 1'b1;
    dfi_init_complete = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    test_double_pulse = 1'b0;
    models_on = 1'b0;
    pin_value["mclk_rst_n"] = 1'b1;
    pin_value["uclk_rst_n"] = 1'b1;
    pin_value["hclk_rst_n"] = 1'b1;
    pin_value["dfi_init_complete"] = 1'b0;
    pin_value["scan_en"] = 1'b0;
    pin_value["test_mode"] = 1'b0;
    pin_value["test_double_pulse"] = 1'b0;
    pin_value["models_on"] = 1'b0;
    settings_done = 1'b1;
    fork
      begin
        #(random.range(0, 900) * 0.001);
        forever begin
          mclk_next_edge = $realtime + mclk_period / 2.0;
          #(mclk_period / 2.0);
          mclk = mclk_run ? ~mclk : 1'b0;
        end
      end
      begin
        #(random.range(0, 900) * 0.001);
        forever begin
          uclk_next_edge = $realtime + uclk_period / 2.0;
          #(uclk_period / 2.0);
          uclk = uclk_run ? ~uclk : 1'b0;
        end
      end
      begin
        #(random.range(0, 3900) * 0.001);
        forever begin
          hclk_next_edge = $realtime + hclk_period / 2.0;
          #(hclk_period / 2.0);
          hclk = hclk_run ? ~hclk : 1'b0;
        end
      end
      begin
        #(random.range(0, 9900) * 0.001);
        forever begin
          tclk_next_edge = $realtime + tclk_period / 2.0;
          #(tclk_period / 2.0);
          tclk = tclk_run ? ~tclk : 1'b0;
        end
      end
    join_none
  end

  // watchdog and error limit
  initial begin
    wait (settings_done);
    #1;
    fork
      begin
        #(watchdog_ns);
        $display("[%0t] ERROR watchdog: run %s did not finish within %0.0f ns", $realtime, test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
      forever begin
        #500;
        if (total_errors() > error_limit) begin
          $display("[%0t] stopping after %0d errors", $realtime, total_errors());
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none
  end

  function automatic void fail(string message);
    bench_error(test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  // line addresses carry this slice's number in their slice bits
  function automatic line_addr_t line_at(int tag, int set, int column);
    return make_line(24'(tag), 9'(set), copy_slice, 5'(column));
  endfunction

  // Tests and their steps live in a class so that each step is compiled once.
  class bench;

    function void drive_pin(string name, logic value);
      pin_value[name] = value;
      -> pins_changed;
    endfunction

  task uclk_cycles(int count);
    repeat (count) @(posedge uclk);
  endtask

  task mclk_cycles(int count);
    repeat (count) @(posedge mclk);
  endtask

  //--------------------------------------------------------------------------------------------
  // registers

  task shadow_defaults();
    register_t table_rows[$];
    register_table(table_rows);
    foreach (table_rows[k]) shadow[table_rows[k].address] = table_rows[k].reset_value;
  endtask

  function timing_regs_t shadow_timing();
    timing_regs_t regs;
    regs.timing0 = shadow[REG_DRAM_TIMING0];
    regs.timing1 = shadow[REG_DRAM_TIMING1];
    regs.timing2 = shadow[REG_DRAM_TIMING2];
    regs.refresh = shadow[REG_DRAM_REFRESH];
    return regs;
  endfunction

  // Every register write refreshes the whole mclk copy.
  function void copy_from_shadow();
    timing_regs_t regs;
    regs = shadow_timing();
    if (regs != copy_timing) u_dram.set_timing(timing_from_regs(regs), 400);
    copy_timing = regs;
    copy_way_mask = shadow[REG_WAY_MASK][7:0];
    copy_slice = shadow[REG_SLICE_ID][3:0];
    u_mesh.expected_slice = copy_slice;
  endfunction

  // register transfers go through the AHB master's job queue
  task ahb_run(ahb_job job);
    int ticket;
    ticket = u_ahb.submit(job);
    while (u_ahb.finished < ticket) @(posedge hclk);
  endtask

  function ahb_job single(logic [11:0] address, logic write, logic [31:0] value);
    ahb_job job;
    job = new();
    job.items.push_back(u_ahb.make(address, write, value));
    return job;
  endfunction

  task ahb_write(logic [11:0] address, logic [31:0] value);
    ahb_job job;
    job = single(address, 1'b1, value);
    ahb_run(job);
    if (job.items[0].done && job.items[0].error) fail($sformatf("write of %h to %h got ERROR", value, address));
  endtask

  task reg_read(logic [11:0] address, output logic [31:0] value);
    ahb_job job;
    job = single(address, 1'b0, '0);
    ahb_run(job);
    value = job.items[0].rdata;
    if (job.items[0].done && job.items[0].error) fail($sformatf("read of %h got ERROR", address));
  endtask

  function void compare_reg(logic [11:0] address, logic [31:0] value, logic [31:0] expected,
                                      logic [31:0] mask, string what);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endfunction

  task expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    compare_reg(address, value, expected, mask, what);
  endtask

  function void note_write(logic [11:0] address, logic [31:0] value);
    register_t table_rows[$];
    register_table(table_rows);
    foreach (table_rows[k]) begin
      if (table_rows[k].address == address && table_rows[k].write_mask != '0) begin
        shadow[address] = value & table_rows[k].write_mask;
      end
    end
  endfunction

  // Any register write copies the whole set, so announce a timing change before the write.
  function void announce_copy();
    timing_regs_t regs;
    regs = shadow_timing();
    if (regs != copy_timing) u_dram.expect_timing(timing_from_regs(regs));
  endfunction

  // Writes from WAY_MASK to DRAM_REFRESH and to the counters send the whole set to mclk.
  function bit starts_copy(logic [11:0] address);
    return (address >= REG_WAY_MASK && address <= REG_DRAM_REFRESH)
           || (address >= REG_TAG_CE_COUNT && address <= REG_DATA_UE_COUNT);
  endfunction

  task reg_write(logic [11:0] address, logic [31:0] value);
    note_write(address, value);
    if (starts_copy(address)) announce_copy();
    ahb_write(address, value);
    #70;
    if (starts_copy(address)) copy_from_shadow();
  endtask

  task program_timing(timing_regs_t regs);
    ahb_job job;
    job = new();
    job.items.push_back(u_ahb.make(REG_DRAM_TIMING0, 1'b1, regs.timing0));
    job.items.push_back(u_ahb.make(REG_DRAM_TIMING1, 1'b1, regs.timing1));
    job.items.push_back(u_ahb.make(REG_DRAM_TIMING2, 1'b1, regs.timing2));
    job.items.push_back(u_ahb.make(REG_DRAM_REFRESH, 1'b1, regs.refresh));
    foreach (job.items[k]) note_write(job.items[k].address, job.items[k].wdata);
    announce_copy();
    ahb_run(job);
    #70;
    copy_from_shadow();
  endtask

  task wait_ready(realtime limit_ns, string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    status = '0;
    while (!status[STATUS_READY] && $realtime - start < limit_ns) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_READY]) #40;
    end
    if (!status[STATUS_READY]) fail($sformatf("%s: STATUS.ready still 0 after %0.0f ns", what, limit_ns));
  endtask

  task expect_counters(int tag_ce, int tag_ue, int data_ce, int data_ue, string what);
    ahb_job job;
    #80;
    job = new();
    job.items.push_back(u_ahb.make(REG_TAG_CE_COUNT, 1'b0, '0));
    job.items.push_back(u_ahb.make(REG_TAG_UE_COUNT, 1'b0, '0));
    job.items.push_back(u_ahb.make(REG_DATA_CE_COUNT, 1'b0, '0));
    job.items.push_back(u_ahb.make(REG_DATA_UE_COUNT, 1'b0, '0));
    ahb_run(job);
    compare_reg(REG_TAG_CE_COUNT, job.items[0].rdata, tag_ce, 32'hFFFF, {what, " TAG_CE_COUNT"});
    compare_reg(REG_TAG_UE_COUNT, job.items[1].rdata, tag_ue, 32'hFFFF, {what, " TAG_UE_COUNT"});
    compare_reg(REG_DATA_CE_COUNT, job.items[2].rdata, data_ce, 32'hFFFF, {what, " DATA_CE_COUNT"});
    compare_reg(REG_DATA_UE_COUNT, job.items[3].rdata, data_ue, 32'hFFFF, {what, " DATA_UE_COUNT"});
  endtask

  //--------------------------------------------------------------------------------------------
  // bring-up and resets

  // Power-up: every reset low, then released in random order. The DRAM reports ready after
  // init_delay mclk cycles, and STATUS.ready must wait for it.
  task power_up(int init_delay);
    shadow_defaults();
    copy_timing = timing_regs_default();
    copy_way_mask = 8'hFF;
    copy_slice = 4'h0;
    u_mesh.expected_slice = 4'h0;
    u_mesh.sweep_ns = 512 * mclk_period;

    // The pins start high and fall here, so the asynchronous resets see an edge.
    #1;
    drive_pin("mclk_rst_n", 1'b0);
    drive_pin("uclk_rst_n", 1'b0);
    drive_pin("hclk_rst_n", 1'b0);
    #(40 + random.range(0, 20));

    // The models judge the outputs only once the resets have acted. Until then the flops hold
    // whatever they powered up with.
    drive_pin("models_on", 1'b1);
    fork
      begin
        #(random.range(0, 8000) * 0.001);
        drive_pin("mclk_rst_n", 1'b1);
      end
      begin
        #(random.range(0, 8000) * 0.001);
        drive_pin("uclk_rst_n", 1'b1);
      end
      begin
        #(random.range(0, 8000) * 0.001);
        drive_pin("hclk_rst_n", 1'b1);
      end
      begin
        mclk_cycles(init_delay);
        drive_pin("dfi_init_complete", 1'b1);
      end
    join_none
    #20;
    uclk_cycles(8);
  endtask

  task bring_up(int init_delay);
    power_up(init_delay);
    wait (dfi_init_complete);
    wait_ready(5000, "bring-up");
  endtask

  // Pulses the chosen reset pins low together and tracks what the slice must forget.
  task pulse_reset(bit reset_m, bit reset_u, bit reset_h, realtime length_ns);
    if (reset_m) drive_pin("mclk_rst_n", 1'b0);
    if (reset_u) drive_pin("uclk_rst_n", 1'b0);
    if (reset_h) drive_pin("hclk_rst_n", 1'b0);
    if (reset_h) shadow_defaults();
    #(length_ns);
    if (reset_m) drive_pin("mclk_rst_n", 1'b1);
    if (reset_u) drive_pin("uclk_rst_n", 1'b1);
    if (reset_h) drive_pin("hclk_rst_n", 1'b1);
    if (reset_m) copy_from_shadow();
  endtask

  // After a transaction reset: ready again, every kept request answered, the rest dropped.
  task recover(string what, realtime settle_ns = 1500);
    wait_ready(6000, what);
    u_mesh.wait_idle(20000, what);
    #(settle_ns);
    scoreboard.settle();
  endtask

  //--------------------------------------------------------------------------------------------
  // traffic

  int traffic_sets [$];
  int traffic_tags [$];
  int traffic_columns;
  int traffic_write_percent;
  int traffic_gap;

  task traffic_pool(int set_count, int tag_count, int column_count);
    int set;
    traffic_sets = {};
    traffic_tags = {};
    while (traffic_sets.size() < set_count) begin
      set = random.below(512);
      if (!(set inside {traffic_sets})) traffic_sets.push_back(set);
    end
    for (int k = 0; k < tag_count; k++) traffic_tags.push_back(random.range(1, 24'hFF_FFFF));
    traffic_columns = column_count;
  endtask

  function line_addr_t traffic_line();
    return line_at(traffic_tags[random.below(traffic_tags.size())],
                   traffic_sets[random.below(traffic_sets.size())], random.below(traffic_columns));
  endfunction

  task traffic(int count);
    line_addr_t line;
    for (int k = 0; k < count; k++) begin
      while (u_mesh.send_queue.size() > 6) @(posedge uclk);
      line = traffic_line();
      if (random.chance(traffic_write_percent)) u_mesh.write(line, random.line_data());
      else u_mesh.read(line);
      if (traffic_gap > 0) uclk_cycles(random.below(traffic_gap + 1));
    end
  endtask

  task write_line(line_addr_t line);
    u_mesh.write(line, random.line_data());
  endtask

  task settle_traffic(string what);
    u_mesh.wait_idle(40000, what);
    #200;
  endtask

  // Reads back every line that the bench has written; the scoreboard judges each answer.
  task read_back_all(string what);
    line_addr_t written [$];
    foreach (scoreboard.lines[line]) written.push_back(line);
    foreach (written[k]) begin
      while (u_mesh.send_queue.size() > 6) @(posedge uclk);
      u_mesh.read(written[k]);
    end
    u_mesh.wait_idle(60000, what);
  endtask

  task final_check(bit counters_zero);
    settle_traffic("final");
    scoreboard.settle();
    read_back_all("final read-back");
    uclk_cycles(40);
    u_mesh.check_link_idle("end of run");
    if (counters_zero) begin
      expect_counters(0, 0, 0, 0, "end of run");
      expect_reg(REG_STATUS, 32'h1, 32'h1F, "end of run STATUS");
      if (err_irq) fail("err_irq high at the end of the run");
    end
  endtask

  task finish_run();
    $display("[%0t] %s: %0d reads checked, %0d writes acked, %0d memory reads, %0d write-backs, DRAM ACT %0d RD %0d WR %0d REF %0d",
             $realtime, test_name, scoreboard.reads_checked, scoreboard.writes_acked, u_mesh.count_memory_reads,
             u_mesh.count_write_backs, u_dram.count_act, u_dram.count_rd, u_dram.count_wr, u_dram.count_ref);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // checks of the way that lines were placed in
  // A write is acknowledged at commit, so its DRAM write can come later (behind a refresh).
  task expect_ways(line_addr_t lines [$], logic [7:0] mask, string what);
    realtime start;
    start = $realtime;
    foreach (lines[k]) begin
      while (!u_dram.way_of_line.exists(lines[k]) && $realtime - start < 3000) @(posedge mclk);
    end
    foreach (lines[k]) begin
      if (!u_dram.way_of_line.exists(lines[k])) begin
        fail($sformatf("%s: line %h never written to DRAM", what, lines[k]));
      end else if (!mask[u_dram.way_of_line[lines[k]]]) begin
        fail($sformatf("%s: line %h placed in way %0d, outside mask %h", what, lines[k],
                       u_dram.way_of_line[lines[k]], mask));
      end
    end
  endtask

  `include "doradito_tb_tests.svh"

  endclass

  bench tests;

  initial begin
    wait (settings_done);
    #1;
    $display("[%0t] run test=%s seed=%0d mclk %0.3f ns", $realtime, test_name, seed, mclk_period);
    tests = new();
    case (test_name)
      "basic":       tests.test_basic();
      "evict":       tests.test_evict();
      "collisions":  tests.test_collisions();
      "errors":      tests.test_errors();
      "resets":      tests.test_resets();
      "reset_min":   tests.test_reset_min();
      "dram_timing": tests.test_dram_timing();
      "ahb":         tests.test_ahb();
      "saturate":    tests.test_saturate();
      "occ":         tests.test_occ();
      "workload":    tests.test_workload();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    tests.finish_run();
  end

endmodule
