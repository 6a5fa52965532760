// Flit layout, CRC and packet contents for the top-level testbench
`timescale 1ns / 1ps
package rxl_tb_pkg;

  localparam logic [63:0] ALIGNMENT_MARKER = 64'h4B1E_D2C3_87A5_F069;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_RESIDUE = 32'h46A0_EABC;

  // Descriptor queue depth of the demux partition, the specification's value.
  // DESC_GRANT must reset to it. Every other use reads DESC_GRANT instead.
  localparam int DESC_DEPTH = 6;

  // Control sector fields
  localparam int SEQ_LO = 0;
  localparam int ACK_LO = 10;
  localparam int ACKV_BIT = 20;
  localparam int HMASK_LO = 21;
  localparam int VMASK_LO = 28;
  localparam int SCRED_LO = 35;
  localparam int DCRED_LO = 44;
  localparam int CRC_LO = 96;

  // Register map
  localparam logic [7:0] REG_LANE_MAP0 = 8'h00;
  localparam logic [7:0] REG_SLOT_GRANT = 8'h04;
  localparam logic [7:0] REG_DESC_GRANT = 8'h05;
  localparam logic [7:0] REG_REPLAY_TIMEOUT = 8'h06;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h10;
  localparam logic [7:0] REG_SEQ_ERRORS = 8'h11;
  localparam logic [7:0] REG_REPLAY_REQUESTS = 8'h12;
  localparam logic [7:0] REG_REALIGNS = 8'h13;
  localparam logic [7:0] REG_SLOT_OVERFLOW = 8'h14;
  localparam logic [7:0] REG_DESC_OVERFLOW = 8'h15;
  localparam logic [7:0] REG_CREDIT_OVERFLOW = 8'h16;
  localparam logic [7:0] REG_FLITS_ACCEPTED = 8'h17;
  localparam logic [7:0] REG_ID = 8'h1F;

  // A command word leaves each block with its node field one less, modulo 128
  function automatic logic [15:0] command_after(input logic [15:0] command, input int blocks);
    return {command[15], 7'(command[14:8] - 7'(blocks)), command[7:0]};
  endfunction

  // Reference of one block's ring node, stepped at each ring_clk edge. A word
  // leaves two edges after it arrives. A block in reset ignores words and
  // holds its registers at their defaults, and framing starts again from the
  // first valid word after a reset or an idle cycle. The counters are taken
  // as 0, so a bench that reads them must know they are.
  class ring_node_model;
    logic [7:0] lane_map [4];
    logic [7:0] slot_grant;
    logic [3:0] desc_grant;
    logic [7:0] replay_timeout;
    bit command_next;
    bit framed_command;
    logic [15:0] command;
    logic [16:0] pending;
    logic [16:0] out;

    function new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < 4; k++) begin
        lane_map[k] = 8'hE4;
      end
      slot_grant = 8'h80;
      desc_grant = 4'(DESC_DEPTH);
      replay_timeout = 8'h10;
      command_next = 1'b1;
      framed_command = 1'b0;
      command = '0;
      pending = '0;
      out = '0;
    endfunction

    function bit listed(input logic [7:0] address);
      return address <= 8'h06 || (address >= 8'h10 && address <= 8'h17) || address == REG_ID;
    endfunction

    function logic [15:0] value(input logic [7:0] address);
      if (address <= 8'h03) begin
        return {8'd0, lane_map[address[1:0]]};
      end
      case (address)
        8'h04: return {8'd0, slot_grant};
        8'h05: return {12'd0, desc_grant};
        8'h06: return {8'd0, replay_timeout};
        REG_ID: return 16'h5258;
        default: return 16'h0000;
      endcase
    endfunction

    function void write(input logic [7:0] address, input logic [15:0] data);
      if (address <= 8'h03) begin
        lane_map[address[1:0]] = data[7:0];
      end else if (address == 8'h04) begin
        slot_grant = data[7:0];
      end else if (address == 8'h05) begin
        desc_grant = data[3:0];
      end else if (address == 8'h06) begin
        replay_timeout = data[7:0];
      end
    endfunction

    // The word that leaves for one that arrives
    function logic [16:0] pass(input logic [16:0] word);
      framed_command = 1'b0;
      if (!word[16]) begin
        command_next = 1'b1;
        return word;
      end
      if (command_next) begin
        command_next = 1'b0;
        framed_command = 1'b1;
        command = word[15:0];
        return {1'b1, command_after(command, 1)};
      end
      command_next = 1'b1;
      if (command[14:8] != 7'd0) begin
        return word;
      end
      if (command[15]) begin
        write(command[7:0], word[15:0]);
        return word;
      end
      return listed(command[7:0]) ? {1'b1, value(command[7:0])} : word;
    endfunction

    // One edge: the word on ring_in before it, and ring_out after it
    function logic [16:0] step(input bit in_reset, input logic [16:0] word);
      if (in_reset) begin
        reset();
        return out;
      end
      out = pending;
      pending = pass(word);
      return out;
    endfunction
  endclass

  // Remainder of (preset * x^n + message) mod G, message bit f[first] first.
  // The flit CRC uses the preset in this augmented form, which is what the
  // residue 0x46A0EABC implies.
  function automatic logic [31:0] crc_divide(input logic [1023:0] f, input int count,
                                             input logic [31:0] preset);
    logic [31:0] register;
    logic top;
    register = preset;
    for (int i = 0; i < count; i++) begin
      top = register[31];
      register = {register[30:0], f[i]};
      if (top) begin
        register = register ^ CRC_POLY;
      end
    end
    return register;
  endfunction

  function automatic logic [31:0] flit_remainder(input logic [1023:0] f);
    return crc_divide(f, 1024, 32'h0);
  endfunction

  // Fills f[1023:992] so that the flit leaves the residue
  function automatic logic [1023:0] with_crc(input logic [1023:0] f);
    logic [1023:0] message;
    logic [31:0] crc;
    message = f;
    message[1023:992] = '0;
    crc = crc_divide(message, 1024, 32'hFFFF_FFFF);
    for (int t = 0; t < 32; t++) begin
      message[992 + t] = crc[31 - t];
    end
    return message;
  endfunction

  function automatic logic [127:0] control_sector(input logic [9:0] seq, input logic [9:0] ack,
                                                  input logic ackv, input logic [6:0] hmask,
                                                  input logic [6:0] vmask, input logic [8:0] scred,
                                                  input logic [39:0] dcred);
    logic [127:0] c;
    c = '0;
    c[SEQ_LO +: 10] = seq;
    c[ACK_LO +: 10] = ack;
    c[ACKV_BIT] = ackv;
    c[HMASK_LO +: 7] = hmask;
    c[VMASK_LO +: 7] = vmask;
    c[SCRED_LO +: 9] = scred;
    c[DCRED_LO +: 40] = dcred;
    return c;
  endfunction

  // Packet contents, a function of the packet's number
  function automatic logic [31:0] mix(input int a, input int b);
    logic [31:0] x;
    x = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'hC2B2_AE3D;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [127:0] header_sector(input int id, input int channel, input int length);
    logic [127:0] h;
    h = {mix(id, 1), mix(id, 2), mix(id, 3), mix(id, 4)};
    h[40:9] = 32'(id);
    h[8:3] = 6'(length - 1);
    h[2:0] = 3'(channel);
    return h;
  endfunction

  function automatic logic [127:0] data_sector(input int id, input int index);
    return {mix(id, 4 * index + 5), mix(id, 4 * index + 6), mix(id, 4 * index + 7),
            mix(id, 4 * index + 8)};
  endfunction

  function automatic logic [127:0] packet_sector(input int id, input int channel, input int length,
                                                 input int index);
    if (index == 0) begin
      return header_sector(id, channel, length);
    end
    return data_sector(id, index);
  endfunction

endpackage
