module d2d_ring_seg (
  input         clk_ring,
  input         rst_ring,
  input         clk_link,
  input         rst_link,

  input         ring_in_vld,
  input  [15:0] ring_in_dat,
  output        ring_out_vld,
  output [15:0] ring_out_dat,

  output        link_role,
  output [15:0] nak_interval,
  output [15:0] replay_timeout,
  output [11:0] err_threshold,
  output [7:0]  retrain_naks,
  output [15:0] linkdown_cycles,
  output [15:0] train_window,
  output        repair_req_valid,
  output [2:0]  repair_req_group,
  output [4:0]  repair_req_bond,
  output        cnt_clear,
  output [7:0]  bond_sel,

  input  [1:0]  link_state,
  input         rx_error,
  input         replay_active,
  input  [7:0]  attempt,
  input  [1:0]  repair_status,
  input  [39:0] rx_map,
  input  [39:0] tx_map,
  input  [11:0] bond_count,

  input         inc_crc_err,
  input         inc_replay,
  input         inc_nak,
  input         inc_uncharged,
  input         inc_dropped,
  input  [6:0]  dropped_count,

  input         bond_event_valid,
  input  [8:0]  bond_event_bond,
  input  [11:0] bond_event_count,
  output        bond_event_ready,
  input         link_event_valid,
  input  [15:0] link_event_code,
  input  [15:0] link_event_data,
  output        link_event_ready,

  output        ack_skip_en
);

  localparam [1:0] TYPE_READ = 2'd0;
  localparam [1:0] TYPE_WRITE = 2'd1;
  localparam [1:0] TYPE_RESP = 2'd2;
  localparam [1:0] TYPE_EVENT = 2'd3;

  localparam [15:0] ADDR_LINK_STATUS = 16'h000;
  localparam [15:0] ADDR_LINK_CTRL = 16'h001;
  localparam [15:0] ADDR_NAK_INTERVAL = 16'h002;
  localparam [15:0] ADDR_REPLAY_TIMEOUT = 16'h003;
  localparam [15:0] ADDR_ERR_THRESHOLD = 16'h004;
  localparam [15:0] ADDR_RETRAIN_NAKS = 16'h005;
  localparam [15:0] ADDR_LINKDOWN_CYCLES = 16'h006;
  localparam [15:0] ADDR_TRAIN_WINDOW = 16'h007;
  localparam [15:0] ADDR_REPAIR_REQ = 16'h008;
  localparam [15:0] ADDR_REPAIR_STATUS = 16'h009;
  localparam [15:0] ADDR_RX_MAP = 16'h010;
  localparam [15:0] ADDR_TX_MAP = 16'h018;
  localparam [15:0] ADDR_RING_CTRL = 16'h020;
  localparam [15:0] ADDR_CNT_CRC_ERR = 16'h030;
  localparam [15:0] ADDR_CNT_REPLAY = 16'h031;
  localparam [15:0] ADDR_CNT_DROPPED = 16'h032;
  localparam [15:0] ADDR_CNT_UNCHARGED = 16'h033;
  localparam [15:0] ADDR_CNT_NAK = 16'h034;
  localparam [15:0] ADDR_CNT_CLEAR = 16'h03F;
  localparam [15:0] ADDR_BOND_ERR = 16'h100;
  localparam [15:0] ADDR_BOND_ERR_LAST = 16'h197;

  localparam [3:0] KIND_BOND_THRESHOLD = 4'd1;

  // handshake signals between the domains
  reg        req_q;
  reg        req_write_q;
  reg [15:0] req_addr_q;
  reg [15:0] req_wdata_q;
  reg        ack_link_q;
  reg [15:0] rdata_q;
  reg        event_req_q;
  reg [15:0] link_event_code_q;
  reg [15:0] link_event_data_q;
  reg        event_ack_q;

  // the ring side's view of the link side's levels since its own reset
  reg  [1:0] link_sampled_q;
  reg        ack_armed_q;
  reg        event_armed_q;
  wire       link_sampled;

  // ring side

  // input words, position within the incoming frame
  reg        in_vld_q;
  reg [15:0] in_dat_q;
  reg [1:0]  in_pos_q;
  reg        in_take_q;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      in_vld_q <= 1'b0;
      in_dat_q <= 16'd0;
    end else begin
      in_vld_q <= ring_in_vld;
      in_dat_q <= ring_in_dat;
    end
  end

  wire [1:0] in_type;
  wire [7:0] in_hop;
  wire       in_first;
  wire       in_request;
  wire       in_take;
  reg [15:0] forward_word;
  wire       forward_vld;

  assign in_type = in_dat_q[15:14];
  assign in_hop = in_dat_q[7:0];
  assign in_first = in_vld_q & in_pos_q == 2'd0;
  assign in_request = in_type == TYPE_READ | in_type == TYPE_WRITE;
  assign in_take = in_first ? in_request & in_hop == 8'd0 : in_take_q;

  // hops: requests count down to this stop, events count the stops passed
  always @* begin
    forward_word = in_dat_q;
    if (in_first & in_request) begin
      forward_word[7:0] = in_hop - 8'd1;
    end
    if (in_first & in_type == TYPE_EVENT & in_hop != 8'd255) begin
      forward_word[7:0] = in_hop + 8'd1;
    end
  end

  assign forward_vld = in_vld_q & ~in_take;

  // a gap restarts the frame count, so a broken frame cannot shift later ones
  always @(posedge clk_ring) begin
    if (rst_ring | ~in_vld_q) begin
      in_pos_q <= 2'd0;
    end else if (in_pos_q == 2'd2) begin
      in_pos_q <= 2'd0;
    end else begin
      in_pos_q <= in_pos_q + 2'd1;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      in_take_q <= 1'b0;
    end else if (in_first) begin
      in_take_q <= in_take;
    end
  end

  // taken requests, at most one per origin
  reg        capture_write_q;
  reg        capture_origin_q;
  reg [15:0] capture_addr_q;
  wire       capture_done;

  always @(posedge clk_ring) begin
    if (in_first & in_take) begin
      capture_write_q <= in_type == TYPE_WRITE;
      capture_origin_q <= in_dat_q[13];
    end
    if (in_take & in_pos_q == 2'd1 & in_vld_q) begin
      capture_addr_q <= in_dat_q;
    end
  end

  assign capture_done = in_take & in_pos_q == 2'd2 & in_vld_q;

  reg [1:0]  queue_count_q;
  reg [1:0]  queue_write_q;
  reg [1:0]  queue_origin_q;
  reg [31:0] queue_addr_q;
  reg [31:0] queue_data_q;
  wire       queue_pop;
  wire       queue_push;

  // a third request breaks the one-per-origin rule and is dropped
  assign queue_push = capture_done & queue_count_q != 2'd2;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // entry 0 is the head
  always @(posedge clk_ring) begin
    if (queue_pop) begin
      queue_write_q[0] <= queue_write_q[1];
      queue_origin_q[0] <= queue_origin_q[1];
      queue_addr_q[15:0] <= queue_addr_q[31:16];
      queue_data_q[15:0] <= queue_data_q[31:16];
    end
    if (queue_push & (queue_count_q - {1'b0, queue_pop}) == 2'd0) begin
      queue_write_q[0] <= capture_write_q;
      queue_origin_q[0] <= capture_origin_q;
      queue_addr_q[15:0] <= capture_addr_q;
      queue_data_q[15:0] <= in_dat_q;
    end
    if (queue_push & (queue_count_q - {1'b0, queue_pop}) == 2'd1) begin
      queue_write_q[1] <= capture_write_q;
      queue_origin_q[1] <= capture_origin_q;
      queue_addr_q[31:16] <= capture_addr_q;
      queue_data_q[31:16] <= in_dat_q;
    end
  end

  wire        head_write;
  wire        head_origin;
  wire [15:0] head_addr;
  wire [15:0] head_data;
  wire        head_in_ring;
  wire        head_in_link;

  assign head_write = queue_write_q[0];
  assign head_origin = queue_origin_q[0];
  assign head_addr = queue_addr_q[15:0];
  assign head_data = queue_data_q[15:0];

  // RING_CTRL is the only ring-domain register. Revision A reserves it:
  // reads give 0 and writes are ignored.
  wire [15:0] ring_ctrl_read;

  assign ring_ctrl_read = 16'd0;
  assign ack_skip_en = 1'b0;
  assign head_in_ring = head_addr == ADDR_RING_CTRL;
  assign head_in_link = head_addr <= ADDR_REPAIR_STATUS |
                        (head_addr >= ADDR_RX_MAP & head_addr <= ADDR_TX_MAP + 16'd7) |
                        (head_addr >= ADDR_CNT_CRC_ERR & head_addr <= ADDR_CNT_NAK) |
                        head_addr == ADDR_CNT_CLEAR |
                        (head_addr >= ADDR_BOND_ERR & head_addr <= ADDR_BOND_ERR_LAST);

  // serve the head request: answer it here, or over the link handshake
  localparam [1:0] SERVE_IDLE = 2'd0;
  localparam [1:0] SERVE_ACK = 2'd1;
  localparam [1:0] SERVE_RELEASE = 2'd2;
  localparam [1:0] SERVE_RESP = 2'd3;

  reg  [1:0]  serve_q;
  reg  [1:0]  serve_d;
  reg         req_d;
  reg         resp_error_q;
  reg         resp_error_d;
  reg  [15:0] resp_data_q;
  reg  [15:0] resp_data_d;
  wire        ack_ring;
  wire [15:0] link_rdata;
  wire        resp_sent;

  always @* begin
    serve_d = serve_q;
    req_d = req_q;
    resp_error_d = resp_error_q;
    resp_data_d = resp_data_q;
    case (serve_q)
      SERVE_IDLE: begin
        if (queue_count_q != 2'd0) begin
          if (head_in_link) begin
            // an acknowledge still high from before the reset would answer this request
            if (ack_armed_q) begin
              req_d = 1'b1;
              serve_d = SERVE_ACK;
            end
          end else if (head_in_ring) begin
            resp_error_d = 1'b0;
            resp_data_d = head_write ? head_data : ring_ctrl_read;
            serve_d = SERVE_RESP;
          end else begin
            resp_error_d = 1'b1;
            resp_data_d = 16'd0;
            serve_d = SERVE_RESP;
          end
        end
      end
      SERVE_ACK: begin
        if (ack_ring) begin
          req_d = 1'b0;
          resp_error_d = 1'b0;
          resp_data_d = req_write_q ? req_wdata_q : link_rdata;
          serve_d = SERVE_RELEASE;
        end
      end
      SERVE_RELEASE: begin
        if (~ack_ring) begin
          serve_d = SERVE_RESP;
        end
      end
      default: begin
        if (resp_sent) begin
          serve_d = SERVE_IDLE;
        end
      end
    endcase
  end

  assign queue_pop = serve_q == SERVE_RESP & resp_sent;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      serve_q <= SERVE_IDLE;
      req_q <= 1'b0;
      resp_error_q <= 1'b0;
      resp_data_q <= 16'd0;
    end else begin
      serve_q <= serve_d;
      req_q <= req_d;
      resp_error_q <= resp_error_d;
      resp_data_q <= resp_data_d;
    end
  end

  // held stable while req_q is up
  always @(posedge clk_ring) begin
    if (rst_ring) begin
      req_write_q <= 1'b0;
      req_addr_q <= 16'd0;
      req_wdata_q <= 16'd0;
    end else if (serve_q == SERVE_IDLE & queue_count_q != 2'd0 & head_in_link) begin
      req_write_q <= head_write;
      req_addr_q <= head_addr;
      req_wdata_q <= head_data;
    end
  end

  d2d_sync u_ack_sync (
    .clk(clk_ring),
    .rst(rst_ring),
    .d(ack_link_q),
    .q(ack_ring)
  );

  // events from the link side, one frame at a time
  reg        event_pending_q;
  reg [15:0] event_code_q;
  reg [15:0] event_data_q;
  wire       event_req_ring;
  wire       event_capture;
  wire       event_sent;

  d2d_sync u_event_req_sync (
    .clk(clk_ring),
    .rst(rst_ring),
    .d(event_req_q),
    .q(event_req_ring)
  );

  // After its own reset the ring side takes the link side's acknowledge and event request only
  // once it has seen each of them low. With clk_link stopped through a reset the link-domain
  // registers keep their power-up or pre-reset values until the clock restarts, and clear on its
  // first edges (specification, Clocks, resets and modes); a high level seen before then answers
  // no request of this side and raises no event. Once they are seen low, the acknowledge rises
  // only in answer to this side's request and the event request only for a new event. The
  // synchronizers give their own reset value, not a sample, until the second clk_ring edge after
  // release, so a low level counts from then on.
  always @(posedge clk_ring) begin
    if (rst_ring) begin
      link_sampled_q <= 2'b00;
      ack_armed_q <= 1'b0;
      event_armed_q <= 1'b0;
    end else begin
      link_sampled_q <= {link_sampled_q[0], 1'b1};
      if (link_sampled & ~ack_ring) begin
        ack_armed_q <= 1'b1;
      end
      if (link_sampled & ~event_req_ring) begin
        event_armed_q <= 1'b1;
      end
    end
  end

  assign link_sampled = link_sampled_q[1];

  assign event_capture = event_armed_q & event_req_ring & ~event_ack_q & ~event_pending_q;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      event_ack_q <= 1'b0;
    end else if (event_capture) begin
      event_ack_q <= 1'b1;
    end else if (~event_req_ring) begin
      event_ack_q <= 1'b0;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      event_pending_q <= 1'b0;
    end else if (event_capture) begin
      event_pending_q <= 1'b1;
    end else if (event_sent) begin
      event_pending_q <= 1'b0;
    end
  end

  always @(posedge clk_ring) begin
    if (event_capture) begin
      event_code_q <= link_event_code_q;
      event_data_q <= link_event_data_q;
    end
  end

  // an own frame starts only between frames and with the buffer empty, so
  // the three buffer words hold whatever arrives meanwhile and no word is lost
  reg  [47:0] buffer_q;
  reg  [1:0]  buffer_count_q;
  reg  [1:0]  out_pos_q;
  reg         out_own_q;
  reg         own_resp_q;
  reg         out_vld_q;
  reg  [15:0] out_dat_q;
  reg         out_vld_d;
  reg  [15:0] out_dat_d;
  reg  [1:0]  out_pos_d;
  reg         out_own_d;
  reg         own_resp_d;
  reg         buffer_pop;
  reg         forward_direct;
  wire        resp_ready;
  wire        own_ready;
  wire [47:0] resp_frame;
  wire [47:0] event_frame;
  wire [47:0] own_frame;
  wire [15:0] own_word;

  assign resp_ready = serve_q == SERVE_RESP;
  assign own_ready = resp_ready | event_pending_q;
  assign resp_frame = {resp_data_q, head_addr, TYPE_RESP, head_origin, resp_error_q, 12'd0};
  assign event_frame = {event_data_q, event_code_q, TYPE_EVENT, 14'd0};
  assign own_frame = own_resp_q ? resp_frame : event_frame;
  assign own_word = own_frame[16*out_pos_q +: 16];

  always @* begin
    out_vld_d = 1'b0;
    out_dat_d = 16'd0;
    out_pos_d = out_pos_q;
    out_own_d = out_own_q;
    own_resp_d = own_resp_q;
    buffer_pop = 1'b0;
    forward_direct = 1'b0;
    if (out_pos_q == 2'd0) begin
      if (buffer_count_q != 2'd0) begin
        out_vld_d = 1'b1;
        out_dat_d = buffer_q[15:0];
        buffer_pop = 1'b1;
        out_own_d = 1'b0;
        out_pos_d = 2'd1;
      end else if (own_ready) begin
        out_vld_d = 1'b1;
        out_dat_d = resp_ready ? resp_frame[15:0] : event_frame[15:0];
        own_resp_d = resp_ready;
        out_own_d = 1'b1;
        out_pos_d = 2'd1;
      end else if (forward_vld) begin
        out_vld_d = 1'b1;
        out_dat_d = forward_word;
        forward_direct = 1'b1;
        out_own_d = 1'b0;
        out_pos_d = 2'd1;
      end
    end else if (out_own_q) begin
      out_vld_d = 1'b1;
      out_dat_d = own_word;
      out_pos_d = out_pos_q == 2'd2 ? 2'd0 : out_pos_q + 2'd1;
    end else if (buffer_count_q != 2'd0) begin
      out_vld_d = 1'b1;
      out_dat_d = buffer_q[15:0];
      buffer_pop = 1'b1;
      out_pos_d = out_pos_q == 2'd2 ? 2'd0 : out_pos_q + 2'd1;
    end else if (forward_vld) begin
      out_vld_d = 1'b1;
      out_dat_d = forward_word;
      forward_direct = 1'b1;
      out_pos_d = out_pos_q == 2'd2 ? 2'd0 : out_pos_q + 2'd1;
    end else begin
      // the incoming frame broke off; start over at a frame boundary
      out_pos_d = 2'd0;
    end
  end

  assign resp_sent = out_own_q & own_resp_q & out_pos_q == 2'd2;
  assign event_sent = out_own_q & ~own_resp_q & out_pos_q == 2'd2;

  wire       buffer_push;
  wire [1:0] buffer_kept;

  assign buffer_push = forward_vld & ~forward_direct;
  assign buffer_kept = buffer_count_q - {1'b0, buffer_pop};

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      buffer_count_q <= 2'd0;
    end else begin
      buffer_count_q <= buffer_kept + {1'b0, buffer_push};
    end
  end

  // next state spelled out word by word: a shift and an indexed write to one register in one
  // block were read differently by synthesis and simulation
  reg [47:0] buffer_d;

  always @* begin
    buffer_d = buffer_q;
    if (buffer_pop) begin
      buffer_d[31:0] = buffer_q[47:16];
    end
    if (buffer_push) begin
      case (buffer_kept)
        2'd0: buffer_d[15:0] = forward_word;
        2'd1: buffer_d[31:16] = forward_word;
        default: buffer_d[47:32] = forward_word;
      endcase
    end
  end

  always @(posedge clk_ring) begin
    buffer_q <= buffer_d;
  end

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      out_vld_q <= 1'b0;
      out_dat_q <= 16'd0;
      out_pos_q <= 2'd0;
      out_own_q <= 1'b0;
      own_resp_q <= 1'b0;
    end else begin
      out_vld_q <= out_vld_d;
      out_dat_q <= out_dat_d;
      out_pos_q <= out_pos_d;
      out_own_q <= out_own_d;
      own_resp_q <= own_resp_d;
    end
  end

  // the reset synchronizer asserts asynchronously, so gate the valid at once
  assign ring_out_vld = out_vld_q & ~rst_ring;
  assign ring_out_dat = out_dat_q;

  // link side

  wire req_link;

  d2d_sync u_req_sync (
    .clk(clk_link),
    .rst(rst_link),
    .d(req_q),
    .q(req_link)
  );

  // access: select the bond counter, read and write two cycles later (bond_count
  // follows bond_sel from the second cycle), then acknowledge
  localparam [1:0] ACCESS_IDLE = 2'd0;
  localparam [1:0] ACCESS_SETTLE = 2'd1;
  localparam [1:0] ACCESS_READ = 2'd2;
  localparam [1:0] ACCESS_DONE = 2'd3;

  reg  [1:0]  access_q;
  reg  [1:0]  access_d;
  reg  [7:0]  bond_sel_q;
  reg  [15:0] read_value;
  wire        write_now;

  always @* begin
    access_d = access_q;
    case (access_q)
      ACCESS_IDLE: begin
        if (req_link) begin
          access_d = ACCESS_SETTLE;
        end
      end
      ACCESS_SETTLE: begin
        access_d = ACCESS_READ;
      end
      ACCESS_READ: begin
        access_d = ACCESS_DONE;
      end
      default: begin
        if (~req_link) begin
          access_d = ACCESS_IDLE;
        end
      end
    endcase
  end

  assign write_now = access_q == ACCESS_READ & req_write_q;

  always @(posedge clk_link) begin
    if (rst_link) begin
      access_q <= ACCESS_IDLE;
      ack_link_q <= 1'b0;
      bond_sel_q <= 8'd0;
      rdata_q <= 16'd0;
    end else begin
      access_q <= access_d;
      ack_link_q <= access_d == ACCESS_DONE;
      if (access_q == ACCESS_IDLE & req_link) begin
        bond_sel_q <= req_addr_q[7:0];
      end
      if (access_q == ACCESS_READ) begin
        rdata_q <= read_value;
      end
    end
  end

  assign link_rdata = rdata_q;
  assign bond_sel = bond_sel_q;

  // configuration registers
  reg        link_role_q;
  reg [15:0] nak_interval_q;
  reg [15:0] replay_timeout_q;
  reg [11:0] err_threshold_q;
  reg [7:0]  retrain_naks_q;
  reg [15:0] linkdown_cycles_q;
  reg [15:0] train_window_q;
  reg [7:0]  repair_req_q;
  reg        repair_req_valid_q;
  reg        cnt_clear_q;

  always @(posedge clk_link) begin
    if (rst_link) begin
      link_role_q <= 1'b0;
      nak_interval_q <= 16'd48;
      replay_timeout_q <= 16'd256;
      err_threshold_q <= 12'd16;
      retrain_naks_q <= 8'd8;
      linkdown_cycles_q <= 16'd4096;
      train_window_q <= 16'd128;
      repair_req_q <= 8'd0;
      repair_req_valid_q <= 1'b0;
      cnt_clear_q <= 1'b0;
    end else begin
      repair_req_valid_q <= 1'b0;
      cnt_clear_q <= 1'b0;
      if (write_now) begin
        case (req_addr_q)
          ADDR_LINK_CTRL: link_role_q <= req_wdata_q[0];
          ADDR_NAK_INTERVAL: nak_interval_q <= req_wdata_q;
          ADDR_REPLAY_TIMEOUT: replay_timeout_q <= req_wdata_q;
          ADDR_ERR_THRESHOLD: err_threshold_q <= req_wdata_q[11:0];
          ADDR_RETRAIN_NAKS: retrain_naks_q <= req_wdata_q[7:0];
          ADDR_LINKDOWN_CYCLES: linkdown_cycles_q <= req_wdata_q;
          ADDR_TRAIN_WINDOW: train_window_q <= req_wdata_q;
          ADDR_REPAIR_REQ: begin
            if (req_wdata_q[15]) begin
              repair_req_q <= req_wdata_q[7:0];
              repair_req_valid_q <= 1'b1;
            end
          end
          ADDR_CNT_CLEAR: cnt_clear_q <= 1'b1;
          default: begin
          end
        endcase
      end
    end
  end

  assign link_role = link_role_q;
  assign nak_interval = nak_interval_q;
  assign replay_timeout = replay_timeout_q;
  assign err_threshold = err_threshold_q;
  assign retrain_naks = retrain_naks_q;
  assign linkdown_cycles = linkdown_cycles_q;
  assign train_window = train_window_q;
  assign repair_req_valid = repair_req_valid_q;
  assign repair_req_group = repair_req_q[7:5];
  assign repair_req_bond = repair_req_q[4:0];
  assign cnt_clear = cnt_clear_q;

  // status counters; the clear pulse wins over a same-cycle increment
  reg [15:0] count_crc_err_q;
  reg [15:0] count_replay_q;
  reg [15:0] count_dropped_q;
  reg [15:0] count_uncharged_q;
  reg [15:0] count_nak_q;
  wire [16:0] dropped_sum;

  assign dropped_sum = {1'b0, count_dropped_q} + {10'd0, dropped_count};

  always @(posedge clk_link) begin
    if (rst_link | cnt_clear_q) begin
      count_crc_err_q <= 16'd0;
      count_replay_q <= 16'd0;
      count_dropped_q <= 16'd0;
      count_uncharged_q <= 16'd0;
      count_nak_q <= 16'd0;
    end else begin
      if (inc_crc_err & ~&count_crc_err_q) begin
        count_crc_err_q <= count_crc_err_q + 16'd1;
      end
      if (inc_replay & ~&count_replay_q) begin
        count_replay_q <= count_replay_q + 16'd1;
      end
      if (inc_dropped) begin
        count_dropped_q <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      end
      if (inc_uncharged & ~&count_uncharged_q) begin
        count_uncharged_q <= count_uncharged_q + 16'd1;
      end
      if (inc_nak & ~&count_nak_q) begin
        count_nak_q <= count_nak_q + 16'd1;
      end
    end
  end

  // read mux
  wire [4:0] rx_map_group;
  wire [4:0] tx_map_group;

  assign rx_map_group = rx_map[5*req_addr_q[2:0] +: 5];
  assign tx_map_group = tx_map[5*req_addr_q[2:0] +: 5];

  always @* begin
    read_value = 16'd0;
    case (req_addr_q)
      ADDR_LINK_STATUS: read_value = {attempt, 4'd0, replay_active, rx_error, link_state};
      ADDR_LINK_CTRL: read_value = {15'd0, link_role_q};
      ADDR_NAK_INTERVAL: read_value = nak_interval_q;
      ADDR_REPLAY_TIMEOUT: read_value = replay_timeout_q;
      ADDR_ERR_THRESHOLD: read_value = {4'd0, err_threshold_q};
      ADDR_RETRAIN_NAKS: read_value = {8'd0, retrain_naks_q};
      ADDR_LINKDOWN_CYCLES: read_value = linkdown_cycles_q;
      ADDR_TRAIN_WINDOW: read_value = train_window_q;
      ADDR_REPAIR_REQ: read_value = {8'd0, repair_req_q};
      ADDR_REPAIR_STATUS: read_value = {14'd0, repair_status};
      ADDR_CNT_CRC_ERR: read_value = count_crc_err_q;
      ADDR_CNT_REPLAY: read_value = count_replay_q;
      ADDR_CNT_DROPPED: read_value = count_dropped_q;
      ADDR_CNT_UNCHARGED: read_value = count_uncharged_q;
      ADDR_CNT_NAK: read_value = count_nak_q;
      default: begin
        if (req_addr_q[15:3] == ADDR_RX_MAP[15:3]) begin
          read_value = {11'd0, rx_map_group};
        end
        if (req_addr_q[15:3] == ADDR_TX_MAP[15:3]) begin
          read_value = {11'd0, tx_map_group};
        end
        if (req_addr_q[15:8] == ADDR_BOND_ERR[15:8]) begin
          read_value = {4'd0, bond_count};
        end
      end
    endcase
  end

  // events into the ring domain; link events win
  wire       event_ack_link;
  wire       event_idle;

  d2d_sync u_event_ack_sync (
    .clk(clk_link),
    .rst(rst_link),
    .d(event_ack_q),
    .q(event_ack_link)
  );

  assign event_idle = ~event_req_q & ~event_ack_link;
  assign link_event_ready = event_idle;
  assign bond_event_ready = event_idle & ~link_event_valid;

  always @(posedge clk_link) begin
    if (rst_link) begin
      event_req_q <= 1'b0;
    end else if (event_idle & (link_event_valid | bond_event_valid)) begin
      event_req_q <= 1'b1;
    end else if (event_ack_link) begin
      event_req_q <= 1'b0;
    end
  end

  // held stable while event_req_q is up
  always @(posedge clk_link) begin
    if (rst_link) begin
      link_event_code_q <= 16'd0;
      link_event_data_q <= 16'd0;
    end else if (event_idle & link_event_valid) begin
      link_event_code_q <= link_event_code;
      link_event_data_q <= link_event_data;
    end else if (event_idle & bond_event_valid) begin
      link_event_code_q <= {KIND_BOND_THRESHOLD, 3'd0, bond_event_bond};
      link_event_data_q <= {4'd0, bond_event_count};
    end
  end

endmodule
