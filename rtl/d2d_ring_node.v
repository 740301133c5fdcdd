module d2d_ring_node #(
  parameter NUM_CH = 8
) (
  input                clk,
  input                rst,

  // chip ring
  input                ring_in_vld,
  input         [15:0] ring_in_dat,
  output               ring_out_vld,
  output        [15:0] ring_out_dat,

  // partition chain
  output               ring_chain_out_vld,
  output        [15:0] ring_chain_out_dat,
  input                ring_chain_in_vld,
  input         [15:0] ring_chain_in_dat,

  // repair manager
  input                repair_req_valid,
  input         [47:0] repair_req_frame,
  output               repair_req_taken,
  output               repair_resp_valid,
  output               event_valid,
  output        [2:0]  event_channel,
  output        [15:0] event_code,
  output        [15:0] event_data,

  // top registers
  output               auto_repair_en,
  output               log_clear,
  output        [4:0]  log_read_entry,
  output        [2:0]  log_read_word,
  input         [15:0] log_read_data,
  input         [5:0]  log_count,
  input         [15:0] log_lost,
  input   [NUM_CH-1:0] spare_used,
  input                link_clk_active
);

  localparam [1:0] TYPE_WRITE = 2'd1;
  localparam [1:0] TYPE_RESP = 2'd2;
  localparam [1:0] TYPE_EVENT = 2'd3;

  localparam [15:0] ADDR_TOP_ID = 16'h000;
  localparam [15:0] ADDR_REPAIR_CTRL = 16'h001;
  localparam [15:0] ADDR_LOG_COUNT = 16'h002;
  localparam [15:0] ADDR_LOG_LOST = 16'h003;
  localparam [15:0] ADDR_LOG_CLEAR = 16'h004;
  localparam [15:0] ADDR_SPARE_USED = 16'h005;
  localparam [15:0] ADDR_LINK_CLK = 16'h006;
  localparam [7:0] LOG_PAGE = 8'h01;
  localparam [7:0] TOP_ID = NUM_CH[7:0];
  localparam [7:0] LAST_CHANNEL = TOP_ID - 8'd1;
  localparam [2:0] LOG_WORDS = 3'd5;

  // chip ring framing
  reg  [1:0]  in_count_q;
  reg  [15:0] in_head_q;
  reg  [15:0] in_addr_q;
  wire [1:0]  in_count_d;
  wire [15:0] in_head_d;
  wire [15:0] in_addr_d;
  wire        in_last;

  // a gap restarts frame alignment at the next valid word, so the words of a frame broken by a
  // gap are lost and never joined to the next frame (interface, Where requests meet)
  assign in_last = ring_in_vld & (in_count_q == 2'd2);
  assign in_count_d = ring_in_vld & ~in_last ? in_count_q + 2'd1 : 2'd0;
  assign in_head_d = ring_in_vld & (in_count_q == 2'd0) ? ring_in_dat : in_head_q;
  assign in_addr_d = ring_in_vld & (in_count_q == 2'd1) ? ring_in_dat : in_addr_q;

  // frame decode, when the data word arrives
  wire [1:0] in_type;
  wire       in_origin;
  wire [7:0] in_hop;
  wire       in_request;
  wire       in_local;
  wire       in_pass;
  wire       in_write;

  assign in_type = in_head_q[15:14];
  assign in_origin = in_head_q[13];
  assign in_hop = in_head_q[7:0];
  assign in_request = ~in_type[1];
  assign in_local = in_last & in_request & (in_hop == 8'd0);
  assign in_pass = in_last & ~in_local;
  assign in_write = in_type == TYPE_WRITE;

  // top registers
  reg        auto_repair_en_q;
  reg        log_clear_q;
  wire       auto_repair_en_d;
  wire       log_clear_d;
  wire       log_hit;
  reg        register_hit;
  reg [15:0] register_value;

  assign log_read_entry = in_addr_q[7:3];
  assign log_read_word = in_addr_q[2:0];
  assign log_hit = (in_addr_q[15:8] == LOG_PAGE) & (log_read_word < LOG_WORDS);

  always @* begin
    register_hit = 1'b1;
    register_value = 16'h0000;
    if (in_addr_q[15:8] == LOG_PAGE) begin
      register_hit = log_hit;
      register_value = log_hit ? log_read_data : 16'h0000;
    end else begin
      case (in_addr_q)
        ADDR_TOP_ID: register_value[7:0] = TOP_ID;
        ADDR_REPAIR_CTRL: register_value[0] = auto_repair_en_q;
        ADDR_LOG_COUNT: register_value[5:0] = log_count;
        ADDR_LOG_LOST: register_value = log_lost;
        ADDR_LOG_CLEAR: register_value = 16'h0000;
        ADDR_SPARE_USED: register_value[NUM_CH-1:0] = spare_used;
        ADDR_LINK_CLK: register_value[0] = link_clk_active;
        default: register_hit = 1'b0;
      endcase
    end
  end

  assign auto_repair_en_d = in_local & in_write & (in_addr_q == ADDR_REPAIR_CTRL) ? ring_in_dat[0] : auto_repair_en_q;
  assign log_clear_d = in_local & in_write & (in_addr_q == ADDR_LOG_CLEAR);

  // frames from ring_in: the node's response, or the frame passed into the chain
  wire [47:0] response_frame;
  wire [15:0] response_data;
  wire [7:0]  pass_hop;
  wire [47:0] pass_frame;

  assign response_data = ~register_hit ? 16'h0000 : in_write ? ring_in_dat : register_value;
  assign response_frame = {TYPE_RESP, in_origin, ~register_hit, 4'h0, 8'd0, in_addr_q, response_data};
  assign pass_hop = in_request ? in_hop - 8'd1 : in_hop;
  assign pass_frame = {in_head_q[15:8], pass_hop, in_addr_q, ring_in_dat};

  // partition chain framing
  reg  [1:0]  chain_count_q;
  reg  [15:0] chain_head_q;
  reg  [15:0] chain_addr_q;
  wire [1:0]  chain_count_d;
  wire [15:0] chain_head_d;
  wire [15:0] chain_addr_d;
  wire        chain_last;
  wire        chain_event;
  wire        chain_own_event;
  wire        chain_absorb;
  wire        chain_pass;

  // frames back from the chain restart on a gap in the same way
  assign chain_last = ring_chain_in_vld & (chain_count_q == 2'd2);
  assign chain_count_d = ring_chain_in_vld & ~chain_last ? chain_count_q + 2'd1 : 2'd0;
  assign chain_head_d = ring_chain_in_vld & (chain_count_q == 2'd0) ? ring_chain_in_dat : chain_head_q;
  assign chain_addr_d = ring_chain_in_vld & (chain_count_q == 2'd1) ? ring_chain_in_dat : chain_addr_q;

  // events from outside the block cross the partitions too and come back with a hop of
  // NUM_CH or more; origin 1 frames never leave a block, so each one back here ends the
  // manager's request
  assign chain_event = chain_last & (chain_head_q[15:14] == TYPE_EVENT);
  assign chain_own_event = chain_event & (chain_head_q[7:0] < TOP_ID);
  assign chain_absorb = chain_last & chain_head_q[13] & ~chain_event;
  assign chain_pass = chain_last & ~chain_absorb;

  reg         event_valid_q;
  reg  [2:0]  event_channel_q;
  reg  [15:0] event_code_q;
  reg  [15:0] event_data_q;
  reg         repair_resp_valid_q;
  wire [2:0]  event_channel_d;

  assign event_channel_d = LAST_CHANNEL[2:0] - chain_head_q[2:0];

  // the response waits for a gap on ring_out; the chip master keeps one request
  // outstanding, so a waiting response is never replaced
  reg         response_valid_q;
  reg  [47:0] response_frame_q;
  wire        response_valid_d;
  wire [47:0] response_frame_d;
  wire        response_taken;

  assign response_valid_d = in_local | (response_valid_q & ~response_taken);
  assign response_frame_d = in_local ? response_frame : response_frame_q;

  // a passing frame leaves the cycle after its last word arrives and is never held; an
  // inserted frame starts only in an idle cycle between frames, so it is out before the next
  // passing frame is complete

  // into the partition chain: frames from ring_in pass, the manager's requests are inserted
  reg         feed_vld_q;
  reg  [15:0] feed_word_q;
  reg  [31:0] feed_rest_q;
  reg  [1:0]  feed_left_q;
  reg         feed_vld_d;
  reg  [15:0] feed_word_d;
  reg  [31:0] feed_rest_d;
  reg  [1:0]  feed_left_d;
  wire        feed_free;
  wire        feed_gap;
  wire [47:0] repair_frame;

  assign feed_free = feed_left_q == 2'd0;
  assign feed_gap = ~ring_in_vld & (in_count_q == 2'd0);
  assign repair_req_taken = repair_req_valid & feed_free & feed_gap;

  // the manager's requests carry the chip's hop numbering, so they pass stop 0 like any other
  assign repair_frame = {repair_req_frame[47:40], repair_req_frame[39:32] - 8'd1, repair_req_frame[31:0]};

  always @* begin
    feed_vld_d = 1'b0;
    feed_word_d = feed_word_q;
    feed_rest_d = feed_rest_q;
    feed_left_d = feed_left_q;
    if (in_pass) begin
      feed_vld_d = 1'b1;
      feed_word_d = pass_frame[47:32];
      feed_rest_d = pass_frame[31:0];
      feed_left_d = 2'd2;
    end else if (!feed_free) begin
      feed_vld_d = 1'b1;
      feed_word_d = feed_rest_q[31:16];
      feed_rest_d = {feed_rest_q[15:0], 16'h0000};
      feed_left_d = feed_left_q - 2'd1;
    end else if (repair_req_taken) begin
      feed_vld_d = 1'b1;
      feed_word_d = repair_frame[47:32];
      feed_rest_d = repair_frame[31:0];
      feed_left_d = 2'd2;
    end
  end

  // onto ring_out: frames back from the chain pass, the node's responses are inserted
  reg         out_vld_q;
  reg  [15:0] out_word_q;
  reg  [31:0] out_rest_q;
  reg  [1:0]  out_left_q;
  reg         out_vld_d;
  reg  [15:0] out_word_d;
  reg  [31:0] out_rest_d;
  reg  [1:0]  out_left_d;
  wire        out_free;
  wire        out_gap;
  wire [47:0] return_frame;

  assign out_free = out_left_q == 2'd0;
  assign out_gap = ~ring_chain_in_vld & (chain_count_q == 2'd0);
  assign response_taken = response_valid_q & out_free & out_gap;
  assign return_frame = {chain_head_q, chain_addr_q, ring_chain_in_dat};

  always @* begin
    out_vld_d = 1'b0;
    out_word_d = out_word_q;
    out_rest_d = out_rest_q;
    out_left_d = out_left_q;
    if (chain_pass) begin
      out_vld_d = 1'b1;
      out_word_d = return_frame[47:32];
      out_rest_d = return_frame[31:0];
      out_left_d = 2'd2;
    end else if (!out_free) begin
      out_vld_d = 1'b1;
      out_word_d = out_rest_q[31:16];
      out_rest_d = {out_rest_q[15:0], 16'h0000};
      out_left_d = out_left_q - 2'd1;
    end else if (response_taken) begin
      out_vld_d = 1'b1;
      out_word_d = response_frame_q[47:32];
      out_rest_d = response_frame_q[31:0];
      out_left_d = 2'd2;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      in_count_q <= 2'd0;
      in_head_q <= 16'h0000;
      in_addr_q <= 16'h0000;
      auto_repair_en_q <= 1'b1;
      log_clear_q <= 1'b0;
      chain_count_q <= 2'd0;
      chain_head_q <= 16'h0000;
      chain_addr_q <= 16'h0000;
      event_valid_q <= 1'b0;
      event_channel_q <= 3'd0;
      event_code_q <= 16'h0000;
      event_data_q <= 16'h0000;
      repair_resp_valid_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_frame_q <= 48'd0;
      feed_vld_q <= 1'b0;
      feed_word_q <= 16'h0000;
      feed_rest_q <= 32'd0;
      feed_left_q <= 2'd0;
      out_vld_q <= 1'b0;
      out_word_q <= 16'h0000;
      out_rest_q <= 32'd0;
      out_left_q <= 2'd0;
    end else begin
      in_count_q <= in_count_d;
      in_head_q <= in_head_d;
      in_addr_q <= in_addr_d;
      auto_repair_en_q <= auto_repair_en_d;
      log_clear_q <= log_clear_d;
      chain_count_q <= chain_count_d;
      chain_head_q <= chain_head_d;
      chain_addr_q <= chain_addr_d;
      event_valid_q <= chain_own_event;
      event_channel_q <= event_channel_d;
      event_code_q <= chain_addr_q;
      event_data_q <= ring_chain_in_dat;
      repair_resp_valid_q <= chain_absorb;
      response_valid_q <= response_valid_d;
      response_frame_q <= response_frame_d;
      feed_vld_q <= feed_vld_d;
      feed_word_q <= feed_word_d;
      feed_rest_q <= feed_rest_d;
      feed_left_q <= feed_left_d;
      out_vld_q <= out_vld_d;
      out_word_q <= out_word_d;
      out_rest_q <= out_rest_d;
      out_left_q <= out_left_d;
    end
  end

  // the synchronizer asserts at once, before the first clk_ring edge clears out_vld_q
  assign ring_out_vld = out_vld_q & ~rst;
  assign ring_out_dat = out_word_q;
  assign ring_chain_out_vld = feed_vld_q;
  assign ring_chain_out_dat = feed_word_q;

  assign repair_resp_valid = repair_resp_valid_q;
  assign event_valid = event_valid_q;
  assign event_channel = event_channel_q;
  assign event_code = event_code_q;
  assign event_data = event_data_q;
  assign auto_repair_en = auto_repair_en_q;
  assign log_clear = log_clear_q;

endmodule
