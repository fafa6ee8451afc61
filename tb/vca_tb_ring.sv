// Ring driver and checker for the node under test
`timescale 1ns / 1ps

module vca_tb_ring
  import vca_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic        in_write,
  output logic        in_ack,
  output logic [15:0] in_addr,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_write,
  input  logic        out_ack,
  input  logic [15:0] out_addr,
  input  logic [31:0] out_data
);

  typedef struct {
    bit          valid;
    bit          write;
    bit          ack;
    logic [15:0] addr;
    logic [31:0] data;
    int          tag;
  } request_t;

  typedef struct {
    longint fall_edge;
    longint rise_edge;
  } episode_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // background traffic, in percent of idle cycles
  int background_percent = 40;

  request_t queue[$];
  request_t driven;
  request_t sampled [2];
  longint   sampled_edge [2];
  longint   edge_index = 0;

  int next_tag = 0;
  bit          done_flag [int];
  bit          done_served [int];
  logic [31:0] done_data [int];
  real         sample_time [int];

  episode_t episodes[$];
  bit       rst_was_high = 0;
  bit       armed = 0;

  // ring-side register file as software has written it
  logic [31:0] shadow [0:4095];

  longint served_count = 0;
  longint passed_count = 0;
  longint dropped_count = 0;

  initial begin
    driven = '{valid: 0, write: 0, ack: 0, addr: '0, data: '0, tag: -1};
    sampled[0] = driven;
    sampled[1] = driven;
    sampled_edge[0] = 0;
    sampled_edge[1] = 0;
    in_valid = 0;
    in_write = 0;
    in_ack = 0;
    in_addr = '0;
    in_data = '0;
    reset_shadow();
  end

  function automatic void reset_shadow();
    for (int a = 0; a < 4096; a++) begin
      shadow[a] = '0;
    end
  endfunction

  // a request sampled at this edge may be dropped by a ring reset
  function automatic bit in_reset_window(longint edge_number);
    foreach (episodes[i]) begin
      if (edge_number + 3 >= episodes[i].fall_edge
          && (episodes[i].rise_edge == NEVER || edge_number <= episodes[i].rise_edge + 3)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("valid %0d write %0d ack %0d addr %04h data %08h", r.valid, r.write, r.ack, r.addr, r.data);
  endfunction

  function automatic void finish_request(request_t r, bit served, logic [31:0] data);
    if (r.tag >= 0) begin
      done_served[r.tag] = served;
      done_data[r.tag] = data;
      done_flag[r.tag] = 1;
    end
  endfunction

  // what a read of this node must return, or 0 in known when not modelled
  function automatic logic [31:0] expected_read(logic [11:0] address, output bit known);
    known = 1;
    if (address == REG_ID) begin
      return ID_VALUE;
    end
    if (is_core_status(address)) begin
      known = 0;
      return '0;
    end
    return shadow[address] & read_mask(address);
  endfunction

  function automatic void check_status_bits(logic [11:0] address, logic [31:0] data, request_t r);
    logic [31:0] unused;
    unused = '0;
    if (address == REG_STATUS) begin
      unused = 32'hFFFF_F000;
    end
    if (address == REG_OFS_NOW) begin
      unused = 32'hFC00_FC00;
    end
    if ((data & unused) != 0) begin
      fail($sformatf("ring: read of %03h returned %08h with unused bits set", address, data));
    end
  endfunction

  function automatic void check_output(request_t r, longint edge_number);
    bit addressed;
    bit window;
    bit known;
    logic [31:0] expected;

    window = in_reset_window(edge_number);
    if (!r.valid) begin
      if (out_valid) begin
        fail($sformatf("ring: ring_out_valid without a request two cycles before (addr %04h)", out_addr));
      end
      return;
    end

    if (!out_valid) begin
      if (!window) begin
        fail($sformatf("ring: request dropped outside a ring reset: %s", request_text(r)));
      end
      dropped_count++;
      finish_request(r, 0, '0);
      return;
    end

    if (out_write !== r.write || out_addr !== r.addr) begin
      fail($sformatf("ring: request changed on its way: sent %s, got write %0d addr %04h",
                     request_text(r), out_write, out_addr));
    end

    addressed = r.addr[15:12] == NODE;
    if (!addressed) begin
      if (out_ack !== r.ack || out_data !== r.data) begin
        fail($sformatf("ring: request to node %0d changed: sent %s, got ack %0d data %08h",
                       r.addr[15:12], request_text(r), out_ack, out_data));
      end
      passed_count++;
      finish_request(r, 0, out_data);
      return;
    end

    if (!out_ack) begin
      fail($sformatf("ring: request to this node left without ack: %s", request_text(r)));
    end
    served_count++;

    if (r.write) begin
      if (out_data !== r.data) begin
        fail($sformatf("ring: write data changed: sent %s, got %08h", request_text(r), out_data));
      end
      // a ring reset wipes what was written before it ended
      if (ring_rst_n && is_read_write(r.addr[11:0])) begin
        shadow[r.addr[11:0]] = r.data;
      end
    end else if (!window) begin
      expected = expected_read(r.addr[11:0], known);
      if (known && out_data !== expected) begin
        fail($sformatf("ring: read of register %03h returned %08h, expected %08h",
                       r.addr[11:0], out_data, expected));
      end
      if (!known) begin
        check_status_bits(r.addr[11:0], out_data, r);
      end
    end
    finish_request(r, 1, out_data);
  endfunction

  // sample and check
  always @(posedge ring_clk) begin
    edge_index++;

    if (!ring_rst_n && (rst_was_high || episodes.size() == 0)) begin
      episodes.push_back('{fall_edge: edge_index, rise_edge: NEVER});
      if (episodes.size() > 4) begin
        void'(episodes.pop_front());
      end
    end
    if (ring_rst_n && episodes.size() > 0 && episodes[$].rise_edge == NEVER) begin
      episodes[$].rise_edge = edge_index;
      reset_shadow();
      armed = 1;
    end
    rst_was_high = ring_rst_n;

    if (!ring_rst_n && episodes.size() > 0 && edge_index >= episodes[$].fall_edge + 4) begin
      armed = 1;
      if (out_valid || out_ack) begin
        fail("ring: ring_out_valid or ring_out_ack set during a ring reset");
      end
    end

    if (armed) begin
      check_output(sampled[1], sampled_edge[1]);
    end else begin
      finish_request(sampled[1], 0, '0);
    end

    sampled[1] = sampled[0];
    sampled_edge[1] = sampled_edge[0];
    sampled[0] = driven;
    sampled_edge[0] = edge_index;
    if (driven.tag >= 0) begin
      sample_time[driven.tag] = $realtime;
    end
  end

  // drive between edges
  always @(negedge ring_clk) begin
    request_t r;
    int pick;
    if (queue.size() > 0) begin
      r = queue.pop_front();
    end else if ($urandom_range(99) < background_percent) begin
      r.valid = 1;
      r.write = 1'($urandom_range(1));
      r.ack = 1'($urandom_range(1));
      r.data = $urandom;
      r.tag = -1;
      pick = $urandom_range(9);
      if (pick < 7) begin
        r.addr = 16'($urandom);
        if (r.addr[15:12] == NODE) begin
          r.addr[15:12] = NODE + 4'd1;
        end
      end else begin
        // reads of this node's registers whose value the bench knows
        r.write = 0;
        r.ack = 0;
        case ($urandom_range(4))
          0: r.addr = {NODE, REG_ID};
          1: r.addr = {NODE, REG_CTRL};
          2: r.addr = {NODE, 12'(REG_CLASS_OF + $urandom_range(7))};
          3: r.addr = {NODE, 12'(12'h030 + $urandom_range(12'hFC0))};
          default: r.addr = {NODE, REG_MAP_ADDR + 12'($urandom_range(4))};
        endcase
      end
    end else begin
      r.valid = 0;
      r.write = 1'($urandom_range(1));
      r.ack = 1'($urandom_range(1));
      r.addr = 16'($urandom);
      r.data = $urandom;
      r.tag = -1;
    end
    driven = r;
    in_valid <= r.valid;
    in_write <= r.write;
    in_ack <= r.ack;
    in_addr <= r.addr;
    in_data <= r.data;
  end

  // software interface
  task automatic send(input bit write, input logic [11:0] address, input logic [31:0] data,
                      input bit first, output int tag);
    request_t r;
    r.valid = 1;
    r.write = write;
    r.ack = 0;
    r.addr = {NODE, address};
    r.data = write ? data : $urandom;
    r.tag = next_tag;
    tag = next_tag;
    next_tag++;
    if (first) begin
      queue.push_front(r);
    end else begin
      queue.push_back(r);
    end
  endtask

  task automatic wait_done(input int tag, output logic [31:0] data, output bit served);
    while (!done_flag.exists(tag)) begin
      @(posedge ring_clk);
      #0.01;
    end
    data = done_data[tag];
    served = done_served[tag];
    done_flag.delete(tag);
    done_data.delete(tag);
    done_served.delete(tag);
    if (sample_time.exists(tag)) begin
      sample_time.delete(tag);
    end
  endtask

  // returns when the node has sampled the request, just after that edge
  task automatic wait_sampled(input int tag);
    while (!sample_time.exists(tag) && !done_flag.exists(tag)) begin
      @(posedge ring_clk);
      #0.01;
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit served);
    int tag;
    send(write, address, data, 0, tag);
    wait_done(tag, result, served);
  endtask

  // a request dropped by a ring reset is sent again; the checker fails a drop at any other time
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit served;
    do begin
      access(1, address, data, result, served);
    end while (!served);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit served;
    do begin
      access(0, address, '0, data, served);
    end while (!served);
  endtask

  // writes sent back to back, one per ring cycle, without waiting for each
  int posted [$];

  task automatic post(input logic [11:0] address, input logic [31:0] data);
    int tag;
    send(1, address, data, 0, tag);
    posted.push_back(tag);
  endtask

  task automatic drain();
    logic [31:0] result;
    bit served;
    while (posted.size() > 0) begin
      wait_done(posted.pop_front(), result, served);
    end
  endtask

  // read STATUS every ring cycle until one read shows busy 0
  task automatic wait_not_busy(input int limit_cycles, input string what);
    int reads [$];
    int start;
    bit clear;
    logic [31:0] result;
    bit served;
    int tag;
    drain();
    start = int'(edge_index);
    clear = 0;
    while (!clear) begin
      if (queue.size() == 0) begin
        send(0, REG_STATUS, '0, 0, tag);
        reads.push_back(tag);
      end
      @(posedge ring_clk);
      #0.01;
      while (reads.size() > 0 && done_flag.exists(reads[0])) begin
        wait_done(reads.pop_front(), result, served);
        if (served && !result[ST_BUSY]) begin
          clear = 1;
        end
      end
      if (!clear && int'(edge_index) - start > limit_cycles) begin
        fail($sformatf("ring: STATUS.busy still 1 after %0d ring cycles (%s)", limit_cycles, what));
        break;
      end
    end
    while (reads.size() > 0) begin
      wait_done(reads.pop_front(), result, served);
    end
  endtask

  // read a register until (value & mask) == want
  task automatic wait_value(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                            input int limit_cycles, input string what, output logic [31:0] value);
    int start;
    start = int'(edge_index);
    forever begin
      read_reg(address, value);
      if ((value & mask) == want) begin
        break;
      end
      if (int'(edge_index) - start > limit_cycles) begin
        fail($sformatf("%s: register %03h reads %08h after %0d ring cycles, expected %08h under mask %08h",
                       what, address, value, limit_cycles, want, mask));
        break;
      end
    end
  endtask

endmodule
