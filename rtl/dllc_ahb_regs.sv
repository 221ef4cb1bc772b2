// AHB-Lite register port and its link to mclk. The registers live in hclk and answer with zero
// wait states, and each write of a configuration or count register sends a held copy of the
// configuration to mclk by a toggle handshake. The mclk side counts error events and sends what
// it counted since the last snapshot, with the event flags, by a second handshake that runs all
// the time, and hclk adds each snapshot into the count registers.
module dllc_ahb_regs (
  input  logic         hclk,
  input  logic         hclk_rst_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         err_irq,

  // mclk side
  input  logic         mclk,
  input  logic         mclk_rst_n,
  input  logic         slice_ready,

  output logic [7:0]   way_mask,
  output logic [3:0]   slice_id,
  output logic [5:0]   t_rcd,
  output logic [5:0]   t_rp,
  output logic [5:0]   t_ras,
  output logic [5:0]   t_rc,
  output logic [5:0]   t_rrd,
  output logic [5:0]   t_faw,
  output logic [5:0]   t_wr,
  output logic [5:0]   t_rtp,
  output logic [5:0]   t_wtr,
  output logic [5:0]   t_rtw,
  output logic [3:0]   t_wl,
  output logic [3:0]   t_rl,
  output logic [15:0]  t_refi,
  output logic [9:0]   t_rfc,

  output logic         tag_inject_arm,
  output logic         tag_inject_double,
  input  logic         tag_inject_done,
  output logic         data_inject_arm,
  output logic         data_inject_double,
  input  logic         data_inject_done,

  input  logic         tag_ce_event,
  input  logic         tag_ue_event,
  input  logic [8:0]   tag_error_set,
  input  logic         data_ce_event,
  input  logic         data_ue_event,
  input  logic [3:0]   data_error_bank
);

  localparam int REG_ID         = 0;
  localparam int REG_CTRL       = 1;
  localparam int REG_STATUS     = 2;
  localparam int REG_WAY_MASK   = 3;
  localparam int REG_SLICE_ID   = 4;
  localparam int REG_ERR_INJECT = 5;
  localparam int REG_TIMING0    = 6;
  localparam int REG_TIMING1    = 7;
  localparam int REG_TIMING2    = 8;
  localparam int REG_REFRESH    = 9;
  localparam int REG_COUNT      = 10;
  localparam int REG_ERR_SET    = 14;
  localparam int REGS           = 15;

  localparam logic [31:0] ID_VALUE       = 32'h444C_0100;
  localparam logic [3:0]  CTRL_RESET     = 4'h3;
  localparam logic [31:0] TIMING0_RESET  = {2'd0, 6'd43, 2'd0, 6'd30, 2'd0, 6'd13, 2'd0, 6'd13};
  localparam logic [31:0] TIMING1_RESET  = {2'd0, 6'd5, 2'd0, 6'd15, 2'd0, 6'd16, 2'd0, 6'd4};
  localparam logic [31:0] TIMING2_RESET  = {8'd0, 4'd2, 4'd2, 2'd0, 6'd6, 2'd0, 6'd8};
  localparam logic [31:0] REFRESH_RESET  = {6'd0, 10'd315, 16'd3510};
  localparam logic [31:0] TIMING_MASK    = 32'h3F3F_3F3F;
  localparam logic [31:0] TIMING2_MASK   = 32'h00FF_3F3F;
  localparam logic [31:0] REFRESH_MASK   = 32'h03FF_FFFF;

  // configuration copy, held in hclk while the request is outstanding
  logic             config_request;
  logic             config_request_sync;
  logic             config_ack;
  logic             config_ack_sync;
  logic             config_wanted;
  logic [7:0]       shadow_way_mask;
  logic [3:0]       shadow_slice_id;
  logic [3:0][5:0]  shadow_timing0;
  logic [3:0][5:0]  shadow_timing1;
  logic [19:0]      shadow_timing2;
  logic [25:0]      shadow_refresh;
  logic [3:0]       shadow_inject;
  logic [1:0]       shadow_arm_new;
  logic             shadow_resend;

  // error snapshot, held in mclk while the request is outstanding
  logic             snap_request;
  logic             snap_request_sync;
  logic             snap_ack;
  logic             snap_ack_sync;
  logic [3:0]       snap_events;
  logic [1:0]       snap_done;
  logic [3:0][15:0] snap_counts;
  logic [8:0]       snap_set;
  logic [3:0]       snap_bank;
  logic             snap_ready;

  // hclk side

  // address phase
  logic            access;
  logic [REGS-1:0] select;
  logic            legal;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  assign access = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);

  always_comb begin
    select = '0;
    case (ahb_haddr)
      12'h000: select[REG_ID]         = 1'b1;
      12'h004: select[REG_CTRL]       = 1'b1;
      12'h008: select[REG_STATUS]     = 1'b1;
      12'h00C: select[REG_WAY_MASK]   = 1'b1;
      12'h010: select[REG_SLICE_ID]   = 1'b1;
      12'h014: select[REG_ERR_INJECT] = 1'b1;
      12'h020: select[REG_TIMING0]    = 1'b1;
      12'h024: select[REG_TIMING1]    = 1'b1;
      12'h028: select[REG_TIMING2]    = 1'b1;
      12'h02C: select[REG_REFRESH]    = 1'b1;
      12'h040: select[REG_COUNT]      = 1'b1;
      12'h044: select[REG_COUNT+1]    = 1'b1;
      12'h048: select[REG_COUNT+2]    = 1'b1;
      12'h04C: select[REG_COUNT+3]    = 1'b1;
      12'h050: select[REG_ERR_SET]    = 1'b1;
      default: select = '0;
    endcase
  end

  assign legal = |select && (ahb_hsize == 3'd2);

  // data phase and response
  logic [REGS-1:0] write_select;
  logic            error_first;
  logic            snap_capture;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      write_select  <= '0;
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      write_select  <= (access && ahb_hwrite && legal) ? select : '0;
      error_first   <= access && !legal;
      ahb_hreadyout <= !(access && !legal);
      ahb_hresp     <= (access && !legal) || error_first;
    end
  end

  // snapshot from mclk
  dllc_sync u_snap_request_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (snap_request),
    .q     (snap_request_sync)
  );

  // The snapshot is held in mclk from the request toggle until our acknowledge returns. The
  // first one after an hclk reset may repeat one taken before it, so its events and counts are
  // dropped along with the others that met the reset.
  logic snap_seen;
  logic snap_take;

  assign snap_capture = (snap_request_sync != snap_ack);
  assign snap_take    = snap_capture && snap_seen;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      snap_ack  <= 1'b0;
      snap_seen <= 1'b0;
    end else begin
      snap_ack  <= snap_request_sync;
      snap_seen <= snap_seen || snap_capture;
    end
  end

  // configuration handshake state
  logic       config_ack_last;
  logic       config_idle;
  logic       config_done;
  logic       config_dirty;
  logic       config_launch;
  logic       config_written;
  logic       wanted_sync;
  logic       resend;
  logic       resend_pending;
  logic       resend_out;

  assign config_idle   = (config_ack_sync == config_request);
  assign config_done   = (config_ack_sync != config_ack_last);
  assign config_launch = config_idle && config_dirty;
  // A resend is asked for as long as mclk wants one and none is on its way. One launched is
  // counted until the cycle after its acknowledge, by when the want has dropped, and it is sent
  // again if a second mclk reset took it before mclk did.
  assign resend        = wanted_sync && !resend_pending && !resend_out;
  assign config_written = |write_select[REG_REFRESH:REG_WAY_MASK]
                       || |write_select[REG_COUNT+3:REG_COUNT];

  // registers
  logic [3:0]       ctrl;
  logic [3:0]       ctrl_next;
  logic [3:0]       status_flags;
  logic [3:0]       status_next;
  logic             ready_copy;
  logic             ready_next;
  logic [7:0]       way_mask_reg;
  logic [7:0]       way_mask_next;
  logic [3:0]       slice_id_reg;
  logic [3:0]       slice_id_next;
  logic [3:0]       inject;
  logic [3:0]       inject_next;
  logic [1:0]       arm_kept;
  logic [1:0]       arm_fresh;
  logic [1:0]       arm_new;
  logic [1:0]       arm_new_next;
  logic [31:0]      timing0;
  logic [31:0]      timing0_next;
  logic [31:0]      timing1;
  logic [31:0]      timing1_next;
  logic [31:0]      timing2;
  logic [31:0]      timing2_next;
  logic [31:0]      refresh;
  logic [31:0]      refresh_next;
  logic [3:0][15:0] counts;
  logic [3:0][15:0] counts_next;
  logic [3:0][15:0] count_added;
  logic [3:0][16:0] count_sum;
  logic [3:0]       count_write;
  logic [8:0]       set_copy;
  logic [8:0]       set_next;
  logic [3:0]       bank_copy;
  logic [3:0]       bank_next;

  assign ctrl_next     = write_select[REG_CTRL] ? ahb_hwdata[3:0] : ctrl;
  assign status_next   = (status_flags & ~(write_select[REG_STATUS] ? ahb_hwdata[4:1] : 4'd0))
                       | (snap_take ? snap_events : 4'd0);
  assign way_mask_next = write_select[REG_WAY_MASK] ? ahb_hwdata[7:0] : way_mask_reg;
  assign slice_id_next = write_select[REG_SLICE_ID] ? ahb_hwdata[3:0] : slice_id_reg;
  assign timing0_next  = write_select[REG_TIMING0] ? (ahb_hwdata & TIMING_MASK) : timing0;
  assign timing1_next  = write_select[REG_TIMING1] ? (ahb_hwdata & TIMING_MASK) : timing1;
  assign timing2_next  = write_select[REG_TIMING2] ? (ahb_hwdata & TIMING2_MASK) : timing2;
  assign refresh_next  = write_select[REG_REFRESH] ? (ahb_hwdata & REFRESH_MASK) : refresh;
  assign set_next      = (snap_take && (snap_events[0] || snap_events[2])) ? snap_set : set_copy;
  assign bank_next     = (snap_take && (snap_events[1] || snap_events[3])) ? snap_bank : bank_copy;

  // Ready reads 0 from the moment mclk asks for a fresh configuration after its reset, because
  // the snapshot handshake is held in that reset and may still carry the old ready.
  assign ready_next    = wanted_sync ? 1'b0 : (snap_capture ? snap_ready : ready_copy);

  // Arm bits {data, tag} clear on a done event from mclk. An arm written while the bit is clear
  // is sent as new, and after an mclk reset every armed bit is sent as new again.
  assign arm_kept  = {inject[2], inject[0]} & ~(snap_take ? snap_done : 2'd0);
  assign arm_fresh = write_select[REG_ERR_INJECT] ? ({ahb_hwdata[2], ahb_hwdata[0]} & ~arm_kept) : 2'd0;

  always_comb begin
    if (write_select[REG_ERR_INJECT]) begin
      inject_next = ahb_hwdata[3:0];
    end else begin
      inject_next = {inject[3], arm_kept[1], inject[1], arm_kept[0]};
    end
  end

  assign arm_new_next = ((config_launch ? 2'd0 : arm_new) | arm_fresh | (resend ? 2'b11 : 2'd0))
                      & {inject_next[2], inject_next[0]};

  // count registers, saturating, and a clear keeps the events of its own cycle
  assign count_write = write_select[REG_COUNT+3:REG_COUNT];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      count_added[i] = snap_take ? snap_counts[i] : 16'd0;
      count_sum[i]   = {1'b0, counts[i]} + {1'b0, count_added[i]};
      if (count_write[i]) begin
        counts_next[i] = count_added[i];
      end else if (count_sum[i][16]) begin
        counts_next[i] = 16'hFFFF;
      end else begin
        counts_next[i] = count_sum[i][15:0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      ctrl           <= CTRL_RESET;
      status_flags   <= '0;
      ready_copy     <= 1'b0;
      way_mask_reg   <= 8'hFF;
      slice_id_reg   <= '0;
      inject         <= '0;
      arm_new        <= '0;
      timing0        <= TIMING0_RESET;
      timing1        <= TIMING1_RESET;
      timing2        <= TIMING2_RESET;
      refresh        <= REFRESH_RESET;
      counts         <= '0;
      set_copy       <= '0;
      bank_copy      <= '0;
      err_irq        <= 1'b0;
    end else begin
      ctrl           <= ctrl_next;
      status_flags   <= status_next;
      ready_copy     <= ready_next;
      way_mask_reg   <= way_mask_next;
      slice_id_reg   <= slice_id_next;
      inject         <= inject_next;
      arm_new        <= arm_new_next;
      timing0        <= timing0_next;
      timing1        <= timing1_next;
      timing2        <= timing2_next;
      refresh        <= refresh_next;
      counts         <= counts_next;
      set_copy       <= set_next;
      bank_copy      <= bank_next;
      err_irq        <= |(status_next & ctrl_next);
    end
  end

  // read data, taken from the next register values so a read right after a write sees it
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (1'b1)
      select[REG_ID]:         read_value = ID_VALUE;
      select[REG_CTRL]:       read_value = {28'd0, ctrl_next};
      select[REG_STATUS]:     read_value = {27'd0, status_next, ready_next};
      select[REG_WAY_MASK]:   read_value = {24'd0, way_mask_next};
      select[REG_SLICE_ID]:   read_value = {28'd0, slice_id_next};
      select[REG_ERR_INJECT]: read_value = {28'd0, inject_next};
      select[REG_TIMING0]:    read_value = timing0_next;
      select[REG_TIMING1]:    read_value = timing1_next;
      select[REG_TIMING2]:    read_value = timing2_next;
      select[REG_REFRESH]:    read_value = refresh_next;
      select[REG_COUNT]:      read_value = {16'd0, counts_next[0]};
      select[REG_COUNT+1]:    read_value = {16'd0, counts_next[1]};
      select[REG_COUNT+2]:    read_value = {16'd0, counts_next[2]};
      select[REG_COUNT+3]:    read_value = {16'd0, counts_next[3]};
      select[REG_ERR_SET]:    read_value = {12'd0, bank_next, 7'd0, set_next};
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= (access && !ahb_hwrite && legal) ? read_value : '0;
    end
  end

  // configuration launch
  dllc_sync u_config_ack_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  dllc_sync u_wanted_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (config_wanted),
    .q     (wanted_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      config_request  <= 1'b0;
      config_ack_last <= 1'b0;
      config_dirty    <= 1'b0;
      resend_pending  <= 1'b0;
      resend_out      <= 1'b0;
    end else begin
      config_request  <= config_request ^ config_launch;
      config_ack_last <= config_ack_sync;
      config_dirty    <= (config_dirty && !config_launch) || config_written || resend;
      resend_pending  <= (resend_pending && !config_launch) || resend;
      resend_out      <= (resend_out && !config_done) || (config_launch && resend_pending);
    end
  end

  // The one-shot fields are reset with hclk, because mclk may take the shadow once more when our
  // request toggle falls in reset, and must not inject again then.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      shadow_arm_new <= '0;
      shadow_resend  <= 1'b0;
    end else if (config_launch) begin
      shadow_arm_new <= arm_new;
      shadow_resend  <= resend_pending;
    end
  end

  always_ff @(posedge hclk) begin
    if (config_launch) begin
      shadow_way_mask <= way_mask_reg;
      shadow_slice_id <= slice_id_reg;
      shadow_timing0  <= {timing0[29:24], timing0[21:16], timing0[13:8], timing0[5:0]};
      shadow_timing1  <= {timing1[29:24], timing1[21:16], timing1[13:8], timing1[5:0]};
      shadow_timing2  <= {timing2[23:16], timing2[13:8], timing2[5:0]};
      shadow_refresh  <= refresh[25:0];
      shadow_inject   <= inject;
    end
  end

  // mclk side

  // configuration capture
  logic config_capture;
  logic config_new;
  logic tag_pending;
  logic data_pending;

  dllc_sync u_config_request_sync (
    .clk   (mclk),
    .rst_n (mclk_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  assign config_capture = (config_request_sync != config_ack);

  // After an mclk reset our acknowledge restarts at 0, so we may take the held copy once more
  // before the one we asked for. Its arms are old news, so until the resend arrives only its
  // values are used.
  assign config_new = config_capture && (!config_wanted || shadow_resend);

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      config_ack         <= 1'b0;
      config_wanted      <= 1'b1;
      way_mask           <= 8'hFF;
      slice_id           <= '0;
      t_rcd              <= TIMING0_RESET[5:0];
      t_rp               <= TIMING0_RESET[13:8];
      t_ras              <= TIMING0_RESET[21:16];
      t_rc               <= TIMING0_RESET[29:24];
      t_rrd              <= TIMING1_RESET[5:0];
      t_faw              <= TIMING1_RESET[13:8];
      t_wr               <= TIMING1_RESET[21:16];
      t_rtp              <= TIMING1_RESET[29:24];
      t_wtr              <= TIMING2_RESET[5:0];
      t_rtw              <= TIMING2_RESET[13:8];
      t_wl               <= TIMING2_RESET[19:16];
      t_rl               <= TIMING2_RESET[23:20];
      t_refi             <= REFRESH_RESET[15:0];
      t_rfc              <= REFRESH_RESET[25:16];
      tag_inject_double  <= 1'b0;
      data_inject_double <= 1'b0;
    end else begin
      config_ack <= config_request_sync;
      if (config_capture) begin
        config_wanted      <= config_wanted && !shadow_resend;
        way_mask           <= (shadow_way_mask == 8'd0) ? 8'hFF : shadow_way_mask;
        slice_id           <= shadow_slice_id;
        t_rcd              <= shadow_timing0[0];
        t_rp               <= shadow_timing0[1];
        t_ras              <= shadow_timing0[2];
        t_rc               <= shadow_timing0[3];
        t_rrd              <= shadow_timing1[0];
        t_faw              <= shadow_timing1[1];
        t_wr               <= shadow_timing1[2];
        t_rtp              <= shadow_timing1[3];
        t_wtr              <= shadow_timing2[5:0];
        t_rtw              <= shadow_timing2[11:6];
        t_wl               <= shadow_timing2[15:12];
        t_rl               <= shadow_timing2[19:16];
        t_refi             <= shadow_refresh[15:0];
        t_rfc              <= shadow_refresh[25:16];
        tag_inject_double  <= shadow_inject[1];
        data_inject_double <= shadow_inject[3];
      end
    end
  end

  // Each arm is applied once. It is taken only from a copy that marks it new, and dropped on done
  // or when a copy arrives with the arm bit clear.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      tag_pending  <= 1'b0;
      data_pending <= 1'b0;
    end else begin
      if (config_capture && !shadow_inject[0]) begin
        tag_pending <= 1'b0;
      end else if (config_new && shadow_arm_new[0]) begin
        tag_pending <= 1'b1;
      end else if (tag_inject_done) begin
        tag_pending <= 1'b0;
      end
      if (config_capture && !shadow_inject[2]) begin
        data_pending <= 1'b0;
      end else if (config_new && shadow_arm_new[1]) begin
        data_pending <= 1'b1;
      end else if (data_inject_done) begin
        data_pending <= 1'b0;
      end
    end
  end

  assign tag_inject_arm  = tag_pending;
  assign data_inject_arm = data_pending;

  // Error counts since the last snapshot, in register order {data_ue, data_ce, tag_ue, tag_ce}.
  // The totals are kept in hclk, so neither reset nor a count clear loses the other side's part.
  logic [3:0]       count_event;
  logic [3:0][15:0] error_counts;
  logic [8:0]       last_set;
  logic [3:0]       last_bank;
  logic             snap_launch;

  assign count_event = {data_ue_event, data_ce_event, tag_ue_event, tag_ce_event};

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      error_counts <= '0;
      last_set     <= '0;
      last_bank    <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (snap_launch) begin
          error_counts[i] <= {15'd0, count_event[i]};
        end else if (count_event[i] && (error_counts[i] != 16'hFFFF)) begin
          error_counts[i] <= error_counts[i] + 16'd1;
        end
      end
      if (tag_ce_event || tag_ue_event) begin
        last_set <= tag_error_set;
      end
      if (data_ce_event || data_ue_event) begin
        last_bank <= data_error_bank;
      end
    end
  end

  // snapshot launch
  logic [3:0] status_event;
  logic [3:0] events_pending;
  logic [1:0] done_event;
  logic [1:0] done_pending;

  // status bit order {data_ce, tag_ce, data_ue, tag_ue}
  assign status_event = {data_ce_event, tag_ce_event, data_ue_event, tag_ue_event};
  assign done_event   = {data_inject_done, tag_inject_done};

  dllc_sync u_snap_ack_sync (
    .clk   (mclk),
    .rst_n (mclk_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  assign snap_launch = (snap_ack_sync == snap_request);

  // The held snapshot is cleared with the request, because hclk takes it once more when the
  // request falls in reset.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      snap_request   <= 1'b0;
      events_pending <= '0;
      done_pending   <= '0;
      snap_events    <= '0;
      snap_done      <= '0;
      snap_counts    <= '0;
      snap_ready     <= 1'b0;
    end else begin
      snap_request   <= snap_request ^ snap_launch;
      events_pending <= (snap_launch ? 4'd0 : events_pending) | status_event;
      done_pending   <= (snap_launch ? 2'd0 : done_pending) | done_event;
      if (snap_launch) begin
        snap_events  <= events_pending;
        snap_done    <= done_pending;
        snap_counts  <= error_counts;
        snap_ready   <= slice_ready;
      end
    end
  end

  always_ff @(posedge mclk) begin
    if (snap_launch) begin
      snap_set  <= last_set;
      snap_bank <= last_bank;
    end
  end

endmodule
