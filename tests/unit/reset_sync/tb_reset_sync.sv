// Reset synchronizer against pin edges at every phase of its clock
module tb_reset_sync;

  localparam longint PERIOD = 1000;
  localparam longint FIRST_RISE = PERIOD / 2;
  localparam int CASES = 400;
  localparam int TEST_CASES = 200;
  localparam int SHOWN = 12;

  // phase classes of a pin edge against the clock
  localparam int ON_EDGE = 0;
  localparam int BEFORE_EDGE = 1;
  localparam int AFTER_EDGE = 2;
  localparam int FALLING_EDGE = 3;
  localparam int ANYWHERE = 4;
  localparam int CLASSES = 5;
  localparam int MAX_EDGES = 16;
  localparam longint SETTLE = longint'(MAX_EDGES) * PERIOD + PERIOD;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;

  always #(PERIOD / 2) clk = ~clk;

  dllc_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  int errors = 0;
  longint fall_time = -1;
  longint rise_time = -1;
  int falls = 0;
  int rises = 0;
  int assert_edges[CLASSES][MAX_EDGES + 1];
  int release_edges[CLASSES][MAX_EDGES + 1];
  int release_expected = -1;
  string class_names[CLASSES] = '{"on edge", "1 ps before", "1 ps after", "falling edge", "random"};

  function automatic void error(string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endfunction

  function automatic bit on_rising_edge(longint moment);
    return moment >= FIRST_RISE && (moment - FIRST_RISE) % PERIOD == 0;
  endfunction

  // rising edges in (from, to]
  function automatic int edges_between(longint from, longint to);
    return int'((to - FIRST_RISE) / PERIOD - (from - FIRST_RISE) / PERIOD);
  endfunction

  // output watch
  always @(rst_n_out) begin
    if (!test_mode && $time > 0) begin
      if (!on_rising_edge($time)) begin
        error($sformatf("rst_n_out went to %b between clock edges", rst_n_out));
      end
      if (rst_n_out === 1'b0) begin
        fall_time = $time;
        falls++;
      end else if (rst_n_out === 1'b1) begin
        rise_time = $time;
        rises++;
      end else begin
        error($sformatf("rst_n_out went to %b", rst_n_out));
      end
    end
  end

  // next moment of the given phase class, about a period ahead
  task automatic wait_phase(int phase);
    longint next_edge;
    longint target;
    next_edge = FIRST_RISE + ((longint'($time) - FIRST_RISE) / PERIOD + 2) * PERIOD;
    case (phase)
      ON_EDGE:      target = next_edge;
      BEFORE_EDGE:  target = next_edge - 1;
      AFTER_EDGE:   target = next_edge + 1;
      FALLING_EDGE: target = next_edge + PERIOD / 2;
      default:      target = next_edge + longint'($urandom_range(1, 32'(PERIOD - 1)));
    endcase
    #(target - longint'($time));
  endtask

  task automatic functional_case(int fall_phase, int rise_phase);
    longint pin_fall;
    longint pin_rise;
    int edges;
    int falls_before;
    int rises_before;

    // assertion
    wait_phase(fall_phase);
    falls_before = falls;
    rst_n_in = 1'b0;
    pin_fall = $time;
    #(3 * PERIOD + longint'($urandom_range(1, 32'(5 * PERIOD))));
    if (falls != falls_before + 1 || fall_time < pin_fall) begin
      error($sformatf("rst_n_out fell %0d times for the pin's fall at %0t ps", falls - falls_before,
                      pin_fall));
    end else begin
      edges = edges_between(pin_fall, fall_time);
      assert_edges[fall_phase][edges > MAX_EDGES ? MAX_EDGES : edges]++;
      // The domain must take the reset on the second edge after the pin at the latest.
      if (edges > 1 || (edges == 0 && !(fall_phase == ON_EDGE && fall_time == pin_fall))) begin
        error($sformatf("rst_n_out fell %0d edges after the pin (%s)", edges, class_names[fall_phase]));
      end
    end

    // release
    wait_phase(rise_phase);
    rises_before = rises;
    rst_n_in = 1'b1;
    pin_rise = $time;
    #(SETTLE);
    if (rises != rises_before + 1 || rise_time < pin_rise) begin
      error($sformatf("rst_n_out rose %0d times for the pin's rise at %0t ps", rises - rises_before,
                      pin_rise));
      return;
    end
    edges = edges_between(pin_rise, rise_time);
    release_edges[rise_phase][edges > MAX_EDGES ? MAX_EDGES : edges]++;
    if (rise_phase == ON_EDGE) begin
      // The edge at the pin may or may not take the release, as a real first flop may.
      if (release_expected >= 0 && edges != release_expected && edges != release_expected - 1) begin
        error($sformatf("rst_n_out rose %0d edges after the pin (on edge)", edges));
      end
    end else if (release_expected < 0) begin
      release_expected = edges;
      if (edges < 2) begin
        error($sformatf("rst_n_out rose %0d edges after the pin, under two synchronizer flops", edges));
      end
    end else if (edges != release_expected) begin
      error($sformatf("rst_n_out rose %0d edges after the pin (%s), expected %0d", edges,
                      class_names[rise_phase], release_expected));
    end
  endtask

  task automatic print_counts(string title, int counts[CLASSES][MAX_EDGES + 1]);
    string line;
    for (int phase = 0; phase < CLASSES; phase++) begin
      line = "";
      for (int edges = 0; edges <= MAX_EDGES; edges++) begin
        if (counts[phase][edges] != 0) begin
          line = {line, $sformatf(" %0d edges x%0d", edges, counts[phase][edges])};
        end
      end
      $display("%s, pin %s:%s", title, class_names[phase], line == "" ? " none" : line);
    end
  endtask

  initial begin
    int seed;
    int pinned;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("release_edges=%d", pinned)) begin
      release_expected = pinned;
    end

    // power-up reset
    #(4 * PERIOD);
    wait_phase(ANYWHERE);
    rst_n_in = 1'b1;
    #(SETTLE);
    if (rst_n_out !== 1'b1) begin
      error($sformatf("rst_n_out is %b after the first release", rst_n_out));
    end

    // functional mode, every pair of phase classes and then random ones
    for (int fall_phase = 0; fall_phase < CLASSES; fall_phase++) begin
      for (int rise_phase = 0; rise_phase < CLASSES; rise_phase++) begin
        functional_case(fall_phase, rise_phase);
      end
    end
    for (int i = 0; i < CASES; i++) begin
      functional_case(int'($urandom_range(0, CLASSES - 1)), int'($urandom_range(0, CLASSES - 1)));
    end

    // test mode: the output follows the pin at once
    test_mode = 1'b1;
    #1;
    for (int i = 0; i < TEST_CASES; i++) begin
      wait_phase(int'($urandom_range(0, CLASSES - 1)));
      if (rst_n_out !== rst_n_in) begin
        error($sformatf("test mode: rst_n_out %b with the pin at %b", rst_n_out, rst_n_in));
      end
      rst_n_in = ~rst_n_in;
      #1;
      if (rst_n_out !== rst_n_in) begin
        error($sformatf("test mode: rst_n_out %b 1 ps after the pin went to %b", rst_n_out, rst_n_in));
      end
    end

    print_counts("assertion", assert_edges);
    print_counts("release", release_edges);
    if (errors > SHOWN) begin
      $display("%0d more errors not shown", errors - SHOWN);
    end
    if (errors == 0) begin
      $display("PASS tb_reset_sync: %0d functional cases, output on rising edges only, %s",
               CLASSES * CLASSES + CASES,
               $sformatf("release after %0d edges, %0d test-mode edges", release_expected, TEST_CASES));
    end else begin
      $display("FAIL tb_reset_sync: %0d errors", errors);
    end
    $finish;
  end

endmodule
