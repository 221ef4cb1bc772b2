`timescale 1ns/1ps
// AHB-Lite master for the register port, with a check of the slave's responses
module doradito_ahb (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp,
  input  logic        err_irq
);
  import doradito_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef ahb_transfer_t transfer_t;

  bit enable;
  int reset_edges;
  int transfers;

  initial begin
    enable = 1'b1;
    reset_edges = 0;
    transfers = 0;
    ahb_hsel <= 1'b0;
    ahb_haddr <= '0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= '0;
  end

  function automatic void fail(string message);
    bench_error("ahb", message);
  endfunction

  // Port state while the register port is in reset, from its second edge on. What is sampled
  // here was launched at the edge before, which may be the last one before the release.
  always @(posedge hclk) begin
    int launched;
    if (enable) begin
      launched = reset_edges;
      if (launched >= 2) begin
        if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != '0) begin
          fail($sformatf("hreadyout %0d hresp %0d hrdata %h, launched at edge %0d of hclk_rst_n",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata, launched));
        end
        if (err_irq) fail($sformatf("err_irq high, launched at edge %0d of hclk_rst_n", launched));
      end
      if (!hclk_rst_n) reset_edges++;
      else reset_edges = 0;
    end
  end

  function automatic transfer_t make(logic [11:0] address, logic write, logic [31:0] wdata);
    transfer_t item;
    item.select = 1'b1;
    item.address = address;
    item.trans = NONSEQ;
    item.write = write;
    item.size = 3'd2;
    item.wdata = wdata;
    item.rdata = '0;
    item.error = 1'b0;
    item.done = 1'b0;
    return item;
  endfunction

  function automatic void drive_address(transfer_t item);
    ahb_hsel <= item.select;
    ahb_haddr <= item.address;
    ahb_htrans <= item.trans;
    ahb_hwrite <= item.write;
    ahb_hsize <= item.size;
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
  endfunction

  // Runs each job's transfers back to back, each address phase in the data phase of the one
  // before. A transfer cut by hclk_rst_n is left with done = 0.
  ahb_job pending [$];
  int     submitted;
  int     finished;

  initial begin
    submitted = 0;
    finished = 0;
  end


  function automatic int submit(ahb_job job);
    submitted++;
    job.ticket = submitted;
    pending.push_back(job);
    return submitted;
  endfunction

  // transfer engine
  ahb_job job;
  int     next_item;
  int     in_address;
  int     in_data;
  bit     error_started;

  initial begin
    job = null;
    next_item = 0;
    in_address = -1;
    in_data = -1;
    error_started = 1'b0;
  end

  function automatic void start_next();
    if (job != null || pending.size() == 0) return;
    job = pending.pop_front();
    in_address = -1;
    in_data = -1;
    error_started = 1'b0;
    next_item = 0;
    if (job.items.size() > 0) begin
      drive_address(job.items[0]);
      in_address = 0;
      next_item = 1;
    end else begin
      finished = job.ticket;
      job = null;
    end
  endfunction

  function automatic void end_of_cycle();
    if (in_data >= 0) begin
      job.items[in_data].done = 1'b1;
      job.items[in_data].error = ahb_hresp;
      job.items[in_data].rdata = ahb_hrdata;
      transfers++;
      if (ahb_hresp && !error_started) fail($sformatf("one-cycle ERROR response at %h", job.items[in_data].address));
      if (ahb_hresp && ahb_hrdata != '0) fail($sformatf("ERROR response at %h with hrdata %h",
                                                        job.items[in_data].address, ahb_hrdata));
    end
    error_started = 1'b0;
    in_data = in_address;
    in_address = -1;
    if (in_data >= 0) ahb_hwdata <= job.items[in_data].wdata;
    if (next_item < job.items.size()) begin
      drive_address(job.items[next_item]);
      in_address = next_item;
      next_item++;
    end else begin
      drive_idle();
    end
  endfunction

  always @(posedge hclk) begin
    if (job != null) begin
      if (!hclk_rst_n) begin
        drive_idle();
        finished = job.ticket;
        job = null;
      end else if (ahb_hreadyout) begin
        end_of_cycle();
        if (in_address < 0 && in_data < 0) begin
          finished = job.ticket;
          job = null;
        end
      end else begin
        if (in_data < 0) fail("hreadyout low with no transfer in its data phase");
        else if (ahb_hresp) begin
          if (error_started) fail($sformatf("ERROR response at %h longer than two cycles", job.items[in_data].address));
          error_started = 1'b1;
        end else begin
          fail($sformatf("wait state on transfer at %h", job.items[in_data].address));
        end
      end
    end else begin
      // Off with the other models: while the scan chains shift, the port's flops hold chain data.
      if (enable && hclk_rst_n && reset_edges == 0 && (!ahb_hreadyout || ahb_hresp)) begin
        fail("hreadyout low or hresp high with no transfer in its data phase");
      end
      start_next();
    end
  end

endmodule
