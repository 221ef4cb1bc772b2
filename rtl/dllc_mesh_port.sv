// Mesh port of the slice, on uclk. Inbound requests and fills wait in credited four-beat FIFOs
// and share one write port into the inbound buffer. Write data goes to slots from our own free
// list, and a header crosses to mclk once its beats are written. Outbound, the response and
// memory-request links share the read port of the outbound buffer and return each slot once
// its message has left.
module dllc_mesh_port (
  input  logic         uclk,
  input  logic         link_rst_n,
  input  logic         tx_rst_n,
  input  logic         ready,

  // request channel, inbound
  input  logic         mesh_req_valid,
  input  logic         mesh_req_opcode,
  input  logic [41:0]  mesh_req_addr,
  input  logic [7:0]   mesh_req_id,
  input  logic [255:0] mesh_req_data,
  input  logic         mesh_req_last,
  output logic         mesh_req_credit,

  // response channel, outbound
  output logic         mesh_rsp_valid,
  output logic         mesh_rsp_opcode,
  output logic [7:0]   mesh_rsp_id,
  output logic [255:0] mesh_rsp_data,
  output logic         mesh_rsp_last,
  output logic         mesh_rsp_poison,
  input  logic         mesh_rsp_credit,

  // fill channel, inbound
  input  logic         mesh_fill_valid,
  input  logic [3:0]   mesh_fill_id,
  input  logic [255:0] mesh_fill_data,
  input  logic         mesh_fill_last,
  input  logic         mesh_fill_poison,
  output logic         mesh_fill_credit,

  // memory-request channel, outbound
  output logic         mesh_mrq_valid,
  output logic         mesh_mrq_opcode,
  output logic [41:0]  mesh_mrq_addr,
  output logic [3:0]   mesh_mrq_id,
  output logic [255:0] mesh_mrq_data,
  output logic         mesh_mrq_last,
  output logic         mesh_mrq_poison,
  input  logic         mesh_mrq_credit,

  // inbound buffer write port, entry {fill, slot, beat}
  output logic         ib_wen,
  output logic [5:0]   ib_waddr,
  output logic [255:0] ib_wdata,

  // outbound buffer read port, entry {slot, beat}
  output logic         ob_ren,
  output logic [5:0]   ob_raddr,
  input  logic [255:0] ob_rdata,

  // request headers {opcode, line address, id, write slot}
  output logic         reqh_valid,
  output logic [54:0]  reqh_data,
  input  logic         reqh_ready,

  // fill notices {id, poison}
  output logic         filln_valid,
  output logic [4:0]   filln_data,
  input  logic         filln_ready,

  // freed write-data slots
  input  logic         wfree_valid,
  input  logic [3:0]   wfree_data,
  output logic         wfree_ready,

  // freed outbound slots
  output logic         ofree_valid,
  output logic [4:0]   ofree_data,
  input  logic         ofree_ready,

  // write acks {id}
  input  logic         ackh_valid,
  input  logic [7:0]   ackh_data,
  output logic         ackh_ready,

  // data responses {id, slot, poison}
  input  logic         rsph_valid,
  input  logic [13:0]  rsph_data,
  output logic         rsph_ready,

  // memory reads {line address, miss id}
  input  logic         mrqh_valid,
  input  logic [45:0]  mrqh_data,
  output logic         mrqh_ready,

  // write-backs {line address, slot, poison}
  input  logic         wbh_valid,
  input  logic [47:0]  wbh_data,
  output logic         wbh_ready,

  output logic [15:0]  fill_mask
);

  logic pass_ok;

  assign pass_ok = tx_rst_n && ready;

  // request input FIFO
  logic         request_head_valid;
  logic [307:0] request_head;
  logic         request_pop;
  logic         request_opcode;
  logic [41:0]  request_addr;
  logic [7:0]   request_id;
  logic         request_last;
  logic [255:0] request_data;

  dllc_mesh_in_fifo #(.WIDTH(308)) u_request_fifo (
    .uclk       (uclk),
    .link_rst_n (link_rst_n),
    .in_valid   (mesh_req_valid),
    .in_beat    ({mesh_req_opcode, mesh_req_addr, mesh_req_id, mesh_req_last, mesh_req_data}),
    .head_valid (request_head_valid),
    .head_beat  (request_head),
    .pop        (request_pop),
    .credit     (mesh_req_credit)
  );

  assign request_opcode = request_head[307];
  assign request_addr   = request_head[306:265];
  assign request_id     = request_head[264:257];
  assign request_last   = request_head[256];
  assign request_data   = request_head[255:0];

  // fill input FIFO
  logic         fill_head_valid;
  logic [261:0] fill_head;
  logic         fill_pop;
  logic [3:0]   fill_head_id;
  logic         fill_head_poison;
  logic         fill_last;
  logic [255:0] fill_data;

  dllc_mesh_in_fifo #(.WIDTH(262)) u_fill_fifo (
    .uclk       (uclk),
    .link_rst_n (link_rst_n),
    .in_valid   (mesh_fill_valid),
    .in_beat    ({mesh_fill_id, mesh_fill_poison, mesh_fill_last, mesh_fill_data}),
    .head_valid (fill_head_valid),
    .head_beat  (fill_head),
    .pop        (fill_pop),
    .credit     (mesh_fill_credit)
  );

  assign fill_head_id     = fill_head[261:258];
  assign fill_head_poison = fill_head[257];
  assign fill_last        = fill_head[256];
  assign fill_data        = fill_head[255:0];

  // request framing
  logic request_inside;
  logic request_drop;
  logic request_can_pass;
  logic request_uses_port;
  logic request_port_want;
  logic request_grant;
  logic request_passed;
  logic header_space;
  logic slot_any;

  assign request_can_pass  = request_head_valid && pass_ok && !request_drop &&
                             (request_inside || (header_space && (!request_opcode || slot_any)));
  assign request_uses_port = request_inside || request_opcode;
  assign request_port_want = request_can_pass && request_uses_port;
  assign request_pop       = (request_head_valid && request_drop) ||
                             (request_can_pass && (!request_uses_port || request_grant));
  assign request_passed    = request_pop && !request_drop;

  // A transaction reset between the beats of a write leaves the rest of the message in the FIFO,
  // so we drop beats up to last and never take the tail for the start of a new request.
  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      request_inside <= 1'b0;
      request_drop   <= 1'b0;
    end else begin
      if (request_pop) begin
        request_inside <= !request_last;
      end

      if (request_pop && request_last) begin
        request_drop <= 1'b0;
      end else if (request_inside && !pass_ok) begin
        request_drop <= 1'b1;
      end
    end
  end

  // fill framing
  logic        fill_inside;
  logic [3:0]  fill_held_id;
  logic        fill_held_poison;
  logic [3:0]  fill_id;
  logic        fill_poison;
  logic        fill_masked;
  logic        fill_can_pass;
  logic        fill_grant;
  logic        filln_load;

  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      fill_inside <= 1'b0;
    end else if (fill_pop) begin
      fill_inside <= !fill_last;
    end
  end

  always_ff @(posedge uclk) begin
    if (!fill_inside) begin
      fill_held_id     <= fill_head_id;
      fill_held_poison <= fill_head_poison;
    end
  end

  assign fill_id     = fill_inside ? fill_held_id : fill_head_id;
  assign fill_poison = fill_inside ? fill_held_poison : fill_head_poison;

  // A cut fill needs no drop state of its own. Its id is still outstanding, so the mask set by
  // the transaction reset covers the remaining beats.
  assign fill_masked   = fill_mask[fill_id];
  assign fill_can_pass = fill_head_valid && pass_ok && !fill_masked && (!fill_last || !filln_valid);
  assign fill_pop      = (fill_head_valid && fill_masked) || fill_grant;
  assign filln_load    = fill_grant && fill_last;

  // inbound buffer port
  logic prefer_fill;

  assign request_grant = request_port_want && (!fill_can_pass || !prefer_fill);
  assign fill_grant    = fill_can_pass && (!request_port_want || prefer_fill);

  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      prefer_fill <= 1'b0;
    end else if (request_grant || fill_grant) begin
      prefer_fill <= request_grant;
    end
  end

  // write-data slots
  logic [15:0] slot_free;
  logic [15:0] slot_taken;
  logic [15:0] slot_returned;
  logic [3:0]  slot_next;
  logic [3:0]  slot_current;
  logic [3:0]  request_slot;
  logic        slot_allocate;
  logic        header_reserve;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  assign slot_allocate = header_reserve && request_opcode;
  assign slot_taken    = slot_allocate ? (16'd1 << slot_next) : '0;
  assign slot_returned = wfree_valid ? (16'd1 << wfree_data) : '0;
  assign wfree_ready   = 1'b1;

  // The next slot is chosen from last cycle's free list to keep the priority encoder off the
  // request path. Allocations are at least two cycles apart, and slot_any blocks the cycle right
  // after one, so the choice is never stale.
  always_ff @(posedge uclk) begin
    if (!tx_rst_n) begin
      slot_free <= '1;
      slot_next <= '0;
      slot_any  <= 1'b1;
    end else begin
      slot_free <= (slot_free & ~slot_taken) | slot_returned;
      slot_next <= lowest_set(slot_free);
      slot_any  <= (slot_free != '0) && !slot_allocate;
    end
  end

  always_ff @(posedge uclk) begin
    if (slot_allocate) begin
      slot_current <= slot_next;
    end
  end

  assign request_slot = request_inside ? slot_current : slot_next;

  // inbound buffer write
  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      ib_wen <= 1'b0;
    end else begin
      ib_wen <= request_grant || fill_grant;
    end
  end

  always_ff @(posedge uclk) begin
    ib_waddr <= fill_grant ? {1'b1, fill_id, fill_inside} : {1'b0, request_slot, request_inside};
    ib_wdata <= fill_grant ? fill_data : request_data;
  end

  // request headers
  logic [54:0] header_entry [2];
  logic [1:0]  header_done;
  logic        header_wr;
  logic        header_rd;
  logic [1:0]  header_count;
  logic        header_close;
  logic        header_push;

  assign header_reserve = request_passed && !request_inside;
  assign header_close   = request_passed && request_inside && request_last;
  assign header_space   = !header_count[1];
  assign header_push    = reqh_valid && reqh_ready;
  assign reqh_valid     = header_done[header_rd];
  assign reqh_data      = header_entry[header_rd];

  // We take a header slot on beat 0 and push it once its last beat is in the write register.
  // The buffer write and the push land on the same edge at the earliest, as in the crossing FIFO.
  always_ff @(posedge uclk) begin
    if (header_reserve) begin
      header_entry[header_wr] <= {request_opcode, request_addr, request_id, slot_next};
    end
  end

  always_ff @(posedge uclk) begin
    if (!tx_rst_n) begin
      header_done  <= '0;
      header_wr    <= 1'b0;
      header_rd    <= 1'b0;
      header_count <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (header_reserve && header_wr == 1'(e)) begin
          header_done[e] <= request_last;
        end else if (header_close && header_wr != 1'(e)) begin
          header_done[e] <= 1'b1;
        end else if (header_push && header_rd == 1'(e)) begin
          header_done[e] <= 1'b0;
        end
      end

      if (header_reserve) begin
        header_wr <= !header_wr;
      end

      if (header_push) begin
        header_rd <= !header_rd;
      end

      header_count <= header_count + 2'(header_reserve) - 2'(header_push);
    end
  end

  // fill notices
  always_ff @(posedge uclk) begin
    if (!tx_rst_n) begin
      filln_valid <= 1'b0;
    end else if (filln_load) begin
      filln_valid <= 1'b1;
    end else if (filln_ready) begin
      filln_valid <= 1'b0;
    end
  end

  always_ff @(posedge uclk) begin
    if (filln_load) begin
      filln_data <= {fill_id, fill_poison};
    end
  end

  // outstanding reads and pending-fill mask
  logic [15:0] outstanding;
  logic [15:0] read_sent;
  logic [15:0] fill_done;

  assign read_sent = mrqh_ready ? (16'd1 << mrqh_data[3:0]) : '0;
  assign fill_done = (fill_pop && fill_last) ? (16'd1 << fill_id) : '0;

  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      outstanding <= '0;
      fill_mask   <= '0;
    end else begin
      outstanding <= (outstanding | read_sent) & ~fill_done;
      fill_mask   <= (fill_mask | (tx_rst_n ? '0 : outstanding)) & ~fill_done;
    end
  end

  // response link
  logic rsp_port_want;
  logic rsp_port_beat;
  logic rsp_port_grant;

  dllc_mesh_out_link #(.HEADER_W(8), .SINGLE_OPCODE(1'b1)) u_rsp_link (
    .uclk          (uclk),
    .link_rst_n    (link_rst_n),
    .pass_ok       (pass_ok),
    .single_valid  (ackh_valid),
    .single_header (ackh_data),
    .single_ready  (ackh_ready),
    .data_valid    (rsph_valid),
    .data_header   (rsph_data[13:6]),
    .data_poison   (rsph_data[0]),
    .data_ready    (rsph_ready),
    .port_want     (rsp_port_want),
    .port_beat     (rsp_port_beat),
    .port_grant    (rsp_port_grant),
    .buffer_data   (ob_rdata),
    .link_valid    (mesh_rsp_valid),
    .link_opcode   (mesh_rsp_opcode),
    .link_header   (mesh_rsp_id),
    .link_data     (mesh_rsp_data),
    .link_last     (mesh_rsp_last),
    .link_poison   (mesh_rsp_poison),
    .link_credit   (mesh_rsp_credit)
  );

  // memory-request link
  logic mrq_port_want;
  logic mrq_port_beat;
  logic mrq_port_grant;

  dllc_mesh_out_link #(.HEADER_W(46), .SINGLE_OPCODE(1'b0), .DATA_FIRST(1'b1)) u_mrq_link (
    .uclk          (uclk),
    .link_rst_n    (link_rst_n),
    .pass_ok       (pass_ok),
    .single_valid  (mrqh_valid),
    .single_header (mrqh_data),
    .single_ready  (mrqh_ready),
    .data_valid    (wbh_valid),
    .data_header   ({wbh_data[47:6], 4'd0}),
    .data_poison   (wbh_data[0]),
    .data_ready    (wbh_ready),
    .port_want     (mrq_port_want),
    .port_beat     (mrq_port_beat),
    .port_grant    (mrq_port_grant),
    .buffer_data   (ob_rdata),
    .link_valid    (mesh_mrq_valid),
    .link_opcode   (mesh_mrq_opcode),
    .link_header   ({mesh_mrq_addr, mesh_mrq_id}),
    .link_data     (mesh_mrq_data),
    .link_last     (mesh_mrq_last),
    .link_poison   (mesh_mrq_poison),
    .link_credit   (mesh_mrq_credit)
  );

  // outbound buffer port
  logic       prefer_mrq;
  logic       release_stage1;
  logic       release_stage2;
  logic [4:0] release_slot_stage1;
  logic [4:0] release_slot;

  assign rsp_port_grant = rsp_port_want && (!mrq_port_want || !prefer_mrq);
  assign mrq_port_grant = mrq_port_want && (!rsp_port_want || prefer_mrq);

  always_ff @(posedge uclk) begin
    if (!link_rst_n) begin
      prefer_mrq <= 1'b0;
    end else if (rsp_port_grant || mrq_port_grant) begin
      prefer_mrq <= rsp_port_grant;
    end
  end

  assign ob_ren   = rsp_port_grant || mrq_port_grant;
  assign ob_raddr = mrq_port_grant ? {wbh_data[5:1], mrq_port_beat} : {rsph_data[5:1], rsp_port_beat};

  // The release flags sit under the transaction reset, so a slot read out before a reset is never
  // returned to the new free list in mclk.
  always_ff @(posedge uclk) begin
    if (!tx_rst_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= (rsp_port_grant && rsp_port_beat) || (mrq_port_grant && mrq_port_beat);
      release_stage2 <= release_stage1;
    end
  end

  always_ff @(posedge uclk) begin
    release_slot_stage1 <= ob_raddr[5:1];
    release_slot        <= release_slot_stage1;
  end

  // Every slot in ofree is one of the 32 outbound slots, so the FIFO always has room here.
  always_ff @(posedge uclk) begin
    if (!tx_rst_n) begin
      ofree_valid <= 1'b0;
    end else if (release_stage2) begin
      ofree_valid <= 1'b1;
    end else if (ofree_ready) begin
      ofree_valid <= 1'b0;
    end
  end

  always_ff @(posedge uclk) begin
    if (release_stage2) begin
      ofree_data <= release_slot;
    end
  end

endmodule
