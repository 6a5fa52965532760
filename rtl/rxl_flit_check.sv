// Flit check and replay. E10 registers the control fields and compares the
// sequence number with both the expected number and expected + 1, because the
// expected number is written one stage later at E11. E11 checks the CRC
// remainder against the residue, accepts or drops the flit, raises and holds
// the replay request and takes the far end's ack and credit totals where they
// move forward from the held outputs. A request still waiting when replay wait
// ends is withdrawn, because the flit it asks for has arrived.
module rxl_flit_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flit_valid,
  input  logic [83:0] control,
  input  logic [31:0] remainder,
  input  logic [7:0]  replay_timeout,
  input  logic        training_done,
  input  logic        tx_replay_ready,
  output logic        flit_accept,
  output logic [6:0]  flit_hmask,
  output logic [6:0]  flit_vmask,
  output logic        tx_replay_valid,
  output logic [9:0]  tx_replay_seq,
  output logic        tx_ack_valid,
  output logic [9:0]  tx_ack_seq,
  output logic        tx_credit_valid,
  output logic [8:0]  tx_slot_credit,
  output logic [39:0] tx_desc_credit,
  output logic [9:0]  tx_accept_seq,
  output logic        crc_error,
  output logic        seq_error,
  output logic        replay_request
);

  localparam logic [31:0] RESIDUE = 32'h46A0_EABC;

  logic [9:0]  expected;
  logic [9:0]  expected_plus_one;
  logic [9:0]  distance;
  logic [9:0]  distance_plus_one;
  logic        checked_valid;
  logic        field_load;
  logic        field_clk;
  logic [9:0]  ack;
  logic        ack_present;
  logic [6:0]  hmask;
  logic [6:0]  vmask;
  logic [8:0]  slot_credit;
  logic [39:0] desc_credit;
  logic        in_order;
  logic        in_order_plus_one;
  logic        ahead;
  logic        ahead_plus_one;
  logic        good;
  logic        data_flit;
  logic        sequence_match;
  logic        sequence_ahead;
  logic        accept;
  logic        waiting;
  logic [11:0] timer;
  logic        timer_expired;
  logic        flit_request;
  logic        timer_request;
  logic        request;
  logic        ack_seen;
  logic        credit_seen;
  logic [9:0]  ack_step;
  logic [8:0]  slot_step;
  logic        ack_take;
  logic        slot_take;
  logic [7:0]  desc_take;
  logic        ack_load;
  logic        ack_clk;
  logic        slot_load;
  logic        slot_clk;
  logic [7:0]  desc_load;
  logic [7:0]  desc_clk;

  // E10 sequence compares
  assign expected_plus_one = expected + 10'd1;
  assign distance          = control[9:0] - expected;
  assign distance_plus_one = control[9:0] - expected_plus_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= flit_valid;
    end
  end

  // The gate also opens in reset, so that the masks clear
  assign field_load = flit_valid || !rst_n;

  rxl_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (field_load),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    in_order          <= distance == 10'd0;
    ahead             <= distance != 10'd0 && !distance[9];
    in_order_plus_one <= distance_plus_one == 10'd0;
    ahead_plus_one    <= distance_plus_one != 10'd0 && !distance_plus_one[9];
    ack               <= control[19:10];
    ack_present       <= control[20];
    slot_credit       <= control[43:35];
    desc_credit       <= control[83:44];
  end

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      hmask <= 7'd0;
      vmask <= 7'd0;
    end else begin
      hmask <= control[27:21];
      vmask <= control[34:28];
    end
  end

  // E11 decision. A flit accepted in the cycle before has already moved the
  // expected number past the one this flit was compared with.
  assign good           = checked_valid && remainder == RESIDUE;
  assign data_flit      = vmask != 7'd0;
  assign sequence_match = flit_accept ? in_order_plus_one : in_order;
  assign sequence_ahead = flit_accept ? ahead_plus_one : ahead;
  assign accept         = good && data_flit && sequence_match;

  // A data flit ahead in replay wait is one that was in flight behind the
  // flit asked for, so it counts as no sequence error. The request already
  // holds !waiting, so the term changes the counter's event alone.
  assign crc_error      = checked_valid && !good;
  assign seq_error      = good && data_flit && sequence_ahead && !waiting;
  assign flit_request   = !waiting && (crc_error || seq_error);

  // The timer holds the number of cycles since the last request, this one
  // included, so it starts from 1. The timeout only changes at a training,
  // which ends with a request, so 12 bits never wrap past a live limit.
  assign timer_expired  = replay_timeout != 8'd0 && timer >= {replay_timeout, 4'h0};
  assign timer_request  = waiting && !accept && timer_expired;
  assign request        = flit_request || timer_request || training_done;
  assign replay_request = request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected    <= 10'd0;
      waiting     <= 1'b0;
      timer       <= 12'd1;
      flit_accept <= 1'b0;
      flit_hmask  <= 7'd0;
      flit_vmask  <= 7'd0;
    end else begin
      expected    <= accept ? expected_plus_one : expected;
      waiting     <= request || (waiting && !accept);
      timer       <= (waiting && !accept && !request) ? timer + 12'd1 : 12'd1;
      flit_accept <= accept;
      flit_hmask  <= hmask;
      flit_vmask  <= vmask;
    end
  end

  // Replay request, held until taken or withdrawn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_replay_valid <= 1'b0;
      tx_replay_seq   <= 10'd0;
    end else begin
      tx_replay_valid <= request || (tx_replay_valid && !tx_replay_ready && !accept);
      tx_replay_seq   <= request ? expected : tx_replay_seq;
    end
  end

  // Own copy of the expected number at the east port, so that the port load
  // stays off the E10 compares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_accept_seq <= 10'd0;
    end else begin
      tx_accept_seq <= accept ? expected_plus_one : expected;
    end
  end

  // Stale totals. A resent flit can carry the totals of its first sending,
  // which read as a step of more than half the field. A total is taken only on
  // a forward step, or as it is when it is the first since the core reset.
  assign ack_step = ack - tx_ack_seq;
  assign ack_take = good && ack_present && (!ack_seen || (ack_step != 10'd0 && ack_step < 10'd512));

  // A credit step of 0 loads the same value, so the credits need no zero test
  assign slot_step = slot_credit - tx_slot_credit;
  assign slot_take = good && (!credit_seen || slot_step < 9'd256);

  for (genvar channel = 0; channel < 8; channel++) begin : g_desc_take
    logic [4:0] desc_step;

    assign desc_step          = desc_credit[5*channel +: 5] - tx_desc_credit[5*channel +: 5];
    assign desc_take[channel] = good && (!credit_seen || desc_step < 5'd16);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seen        <= 1'b0;
      credit_seen     <= 1'b0;
      tx_ack_valid    <= 1'b0;
      tx_credit_valid <= 1'b0;
    end else begin
      ack_seen        <= ack_seen || (good && ack_present);
      credit_seen     <= credit_seen || good;
      tx_ack_valid    <= ack_take;
      tx_credit_valid <= good;
    end
  end

  // Held totals, one gate each
  assign ack_load  = ack_take || !rst_n;
  assign slot_load = slot_take || !rst_n;
  assign desc_load = desc_take | {8{!rst_n}};

  rxl_clock_gate u_ack_gate (
    .clk       (clk),
    .enable    (ack_load),
    .scan_en   (scan_en),
    .gated_clk (ack_clk)
  );

  rxl_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (!rst_n) begin
      tx_ack_seq <= 10'd0;
    end else begin
      tx_ack_seq <= ack;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      tx_slot_credit <= 9'd0;
    end else begin
      tx_slot_credit <= slot_credit;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_desc
    logic [4:0] desc_total;

    rxl_clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (desc_load[channel]),
      .scan_en   (scan_en),
      .gated_clk (desc_clk[channel])
    );

    always_ff @(posedge desc_clk[channel]) begin
      if (!rst_n) begin
        desc_total <= 5'd0;
      end else begin
        desc_total <= desc_credit[5*channel +: 5];
      end
    end

    assign tx_desc_credit[5*channel +: 5] = desc_total;
  end

endmodule
