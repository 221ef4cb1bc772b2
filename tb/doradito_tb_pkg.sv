// Objects shared by the bench models
package doradito_tb_pkg;
  import doradito_ref_pkg::*;

  typedef struct {
    logic        select;
    logic [11:0] address;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
  } ahb_transfer_t;

  // a list of register transfers run back to back by the AHB master
  class ahb_job;
    ahb_transfer_t items [$];
    int            ticket;
  endclass

  ref_model scoreboard = new();
  int       bench_errors = 0;
  int       error_limit = 30;

  // when the bench last drove a reset pin in the same time step as a clock edge
  realtime  edge_reset_time = -1.0;

  function automatic void bench_error(string source, string message);
    bench_errors++;
    $display("[%0t] ERROR %s: %s", $realtime, source, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + scoreboard.errors;
  endfunction

endpackage
