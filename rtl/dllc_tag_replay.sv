// Replay queue of the tag pipeline. A request squashed in P3 waits here with its reason, and
// keeps its entry while it passes the pipeline again, so that requests to one line keep the
// order in which they first entered P0. An entry is ready when its reason has cleared and no
// older entry of the same line is still waiting, and the oldest ready entry goes first.
module dllc_tag_replay (
  input  logic        mclk,
  input  logic        tx_rst_n,

  // line of the request in P3, {tag, set, column}
  input  logic [37:0] check_line,
  output logic        line_waiting,

  // P3 outcome
  input  logic        push,
  input  logic [54:0] push_request,
  input  logic        park,
  input  logic        retire,
  input  logic [2:0]  back_slot,
  input  logic [1:0]  reason,
  input  logic [3:0]  reason_arg,
  input  logic        corrected,

  // waits that end
  input  logic [15:0] miss_active,
  input  logic [1:0]  evict_active,
  input  logic        retry_tick,

  // P0
  output logic        ready_valid,
  output logic [2:0]  ready_slot,
  output logic [54:0] ready_request,
  output logic        ready_corrected,
  input  logic        take,
  output logic [3:0]  free_count
);

  localparam int ENTRIES = 8;

  localparam logic [1:0] WAIT_NONE     = 2'd0;
  localparam logic [1:0] WAIT_MISS     = 2'd1;
  localparam logic [1:0] WAIT_EVICT    = 2'd2;
  localparam logic [1:0] WAIT_RESOURCE = 2'd3;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] inflight;
  logic [1:0]         why       [ENTRIES];
  logic [3:0]         why_arg   [ENTRIES];
  logic               fixed     [ENTRIES];
  logic [54:0]        request   [ENTRIES];
  logic [ENTRIES-1:0] older     [ENTRIES];
  logic [ENTRIES-1:0] blocker   [ENTRIES];

  // same line as the request in P3
  logic [ENTRIES-1:0] same_line;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_line[i] = valid[i]
                     && {request[i][53:30], request[i][29:21], request[i][16:12]} == check_line;
    end
  end

  assign line_waiting = |same_line;

  // free slot for a push
  logic [ENTRIES-1:0] push_slot;

  assign push_slot = ~valid & (valid + 1'b1);

  always_comb begin
    free_count = 4'd8;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count - 4'(valid[i]);
    end
  end

  // ready entries, oldest first
  logic [ENTRIES-1:0] cleared;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] pick;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      case (why[i])
        WAIT_NONE:  cleared[i] = 1'b1;
        WAIT_MISS:  cleared[i] = !miss_active[why_arg[i]];
        WAIT_EVICT: cleared[i] = !evict_active[why_arg[i][0]];
        default:    cleared[i] = 1'b0;
      endcase
      blocked[i] = |(blocker[i] & valid);
      ready[i]   = valid[i] && !inflight[i] && !blocked[i] && cleared[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      pick[i] = ready[i] && !(|(older[i] & ready));
    end
  end

  always_comb begin
    ready_slot      = '0;
    ready_request   = '0;
    ready_corrected = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick[i]) begin
        ready_slot      = ready_slot | 3'(i);
        ready_request   = ready_request | request[i];
        ready_corrected = ready_corrected | fixed[i];
      end
    end
  end

  assign ready_valid = |ready;

  // entry updates
  always_ff @(posedge mclk) begin
    if (!tx_rst_n) begin
      valid    <= '0;
      inflight <= '0;
    end else begin
      if (take) begin
        inflight[ready_slot] <= 1'b1;
      end
      if (push) begin
        valid    <= valid | push_slot;
      end
      if (park) begin
        inflight[back_slot] <= 1'b0;
      end
      if (retire) begin
        valid[back_slot]    <= 1'b0;
        inflight[back_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge mclk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if ((push && push_slot[i]) || (park && back_slot == 3'(i))) begin
        why[i]     <= reason;
        why_arg[i] <= reason_arg;
        fixed[i]   <= corrected;
      end else if (retry_tick && why[i] == WAIT_RESOURCE) begin
        why[i] <= WAIT_NONE;
      end
      if (push && push_slot[i]) begin
        request[i] <= push_request;
        older[i]   <= valid;
        blocker[i] <= same_line;
      end else if (push) begin
        older[i]   <= older[i] & ~push_slot;
        blocker[i] <= blocker[i] & ~push_slot;
      end
    end
  end

  // checks
  always_ff @(posedge mclk) begin
    if (tx_rst_n) begin
      a_push_room: assert (!push || valid != '1);
      a_back_inflight: assert (!(park || retire) || inflight[back_slot]);
    end
  end

endmodule
