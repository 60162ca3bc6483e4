// Lucca-PKU top-level testbench

// Most tasks and functions carry no_inline_task, so that Verilator compiles each of them once
// instead of copying it into every caller. They use the bench's own variables, which the IMPURE
// check refuses by default.
// verilator lint_off IMPURE

`define WAIT_UNTIL(cond, limit, what) \
  begin \
    int wait_count; \
    wait_count = 0; \
    while (!(cond)) begin \
      core_step(); \
      if (++wait_count > (limit)) begin \
        fail($sformatf("%s: timed out after %0d cycles", what, limit)); \
        break; \
      end \
    end \
  end

module pku_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pku_ref_pkg::*;

  localparam int RING = 64;
  localparam int MAX_ERRORS = 8;
  localparam int CFG_TIMEOUT = 120;
  localparam real RESET_NS = 40.0;

  // Queued NoC beats above which refills and drains wait, so that neither starves the other
  localparam int NOC_SHARE = 24;
  localparam int PACK_STRIDE_ODD = 11;
  localparam int PACK_STRIDE_EVEN = 10;

  // Ports
  logic ck_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic ck_cfg = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  wire [36:0] scan_out;

  wire me_srca_valid;
  logic me_srca_ready = 1'b1;
  wire [511:0] me_srca_data;
  wire me_srca_last;
  wire me_srcb_valid;
  logic me_srcb_ready = 1'b1;
  wire [511:0] me_srcb_data;
  wire me_srcb_last;
  logic me_pack_valid = 1'b0;
  wire me_pack_ready;
  logic [1023:0] me_pack_data = '0;

  logic noc_in_valid = 1'b0;
  wire noc_in_ready;
  logic noc_in_write = 1'b0;
  logic [1:0] noc_in_cb = '0;
  logic [4:0] noc_in_tile = '0;
  logic [5:0] noc_in_beat = '0;
  logic [255:0] noc_in_data = '0;
  wire noc_out_valid;
  logic noc_out_ready = 1'b1;
  wire [255:0] noc_out_data;

  logic ptr_in_op_valid = 1'b0;
  wire ptr_in_op_ready;
  logic [1:0] ptr_in_op_kind = '0;
  logic [1:0] ptr_in_op_cb = '0;
  logic ptr_in_op_transpose = 1'b0;
  logic ptr_in_upd_valid = 1'b0;
  wire ptr_in_upd_ready;
  logic [1:0] ptr_in_upd_cb = '0;
  logic ptr_in_upd_pop = 1'b0;
  logic [5:0] ptr_in_upd_tiles = '0;
  wire ptr_out_valid;
  logic ptr_out_ready = 1'b1;
  wire [1:0] ptr_out_kind;
  wire [1:0] ptr_out_cb;

  logic cfg_req = 1'b0;
  wire cfg_ack;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;

  // Design inputs
  // The bench drives the variables above and this process copies them to the pins. A write made in
  // a task kept out of line is not ordered against the design's logic in Verilator, so no task may
  // write a pin itself. The clocks come straight from their processes.
  logic pin_rst_core_n = 1'b1;
  logic pin_rst_cfg_n = 1'b1;
  logic pin_me_srca_ready = 1'b1;
  logic pin_me_srcb_ready = 1'b1;
  logic pin_me_pack_valid = 1'b0;
  logic [1023:0] pin_me_pack_data = '0;
  logic pin_noc_in_valid = 1'b0;
  logic pin_noc_in_write = 1'b0;
  logic [1:0] pin_noc_in_cb = '0;
  logic [4:0] pin_noc_in_tile = '0;
  logic [5:0] pin_noc_in_beat = '0;
  logic [255:0] pin_noc_in_data = '0;
  logic pin_noc_out_ready = 1'b1;
  logic pin_ptr_in_op_valid = 1'b0;
  logic [1:0] pin_ptr_in_op_kind = '0;
  logic [1:0] pin_ptr_in_op_cb = '0;
  logic pin_ptr_in_op_transpose = 1'b0;
  logic pin_ptr_in_upd_valid = 1'b0;
  logic [1:0] pin_ptr_in_upd_cb = '0;
  logic pin_ptr_in_upd_pop = 1'b0;
  logic [5:0] pin_ptr_in_upd_tiles = '0;
  logic pin_ptr_out_ready = 1'b1;
  logic pin_cfg_req = 1'b0;
  logic pin_cfg_write = 1'b0;
  logic [7:0] pin_cfg_addr = '0;
  logic [31:0] pin_cfg_wdata = '0;

  initial begin : input_pins
    forever begin
      pin_rst_core_n = rst_core_n;
      pin_rst_cfg_n = rst_cfg_n;
      pin_me_srca_ready = me_srca_ready;
      pin_me_srcb_ready = me_srcb_ready;
      pin_me_pack_valid = me_pack_valid;
      pin_me_pack_data = me_pack_data;
      pin_noc_in_valid = noc_in_valid;
      pin_noc_in_write = noc_in_write;
      pin_noc_in_cb = noc_in_cb;
      pin_noc_in_tile = noc_in_tile;
      pin_noc_in_beat = noc_in_beat;
      pin_noc_in_data = noc_in_data;
      pin_noc_out_ready = noc_out_ready;
      pin_ptr_in_op_valid = ptr_in_op_valid;
      pin_ptr_in_op_kind = ptr_in_op_kind;
      pin_ptr_in_op_cb = ptr_in_op_cb;
      pin_ptr_in_op_transpose = ptr_in_op_transpose;
      pin_ptr_in_upd_valid = ptr_in_upd_valid;
      pin_ptr_in_upd_cb = ptr_in_upd_cb;
      pin_ptr_in_upd_pop = ptr_in_upd_pop;
      pin_ptr_in_upd_tiles = ptr_in_upd_tiles;
      pin_ptr_out_ready = ptr_out_ready;
      pin_cfg_req = cfg_req;
      pin_cfg_write = cfg_write;
      pin_cfg_addr = cfg_addr;
      pin_cfg_wdata = cfg_wdata;
      @(rst_core_n, rst_cfg_n, me_srca_ready, me_srcb_ready, me_pack_valid, me_pack_data,
        noc_in_valid, noc_in_write, noc_in_cb, noc_in_tile, noc_in_beat, noc_in_data,
        noc_out_ready, ptr_in_op_valid, ptr_in_op_kind, ptr_in_op_cb, ptr_in_op_transpose,
        ptr_in_upd_valid, ptr_in_upd_cb, ptr_in_upd_pop, ptr_in_upd_tiles, ptr_out_ready, cfg_req,
        cfg_write, cfg_addr, cfg_wdata);
    end
  end

  pku_top dut (
    .ck_core(ck_core),
    .rst_core_n(pin_rst_core_n),
    .ck_cfg(ck_cfg),
    .rst_cfg_n(pin_rst_cfg_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .me_srca_valid(me_srca_valid),
    .me_srca_ready(pin_me_srca_ready),
    .me_srca_data(me_srca_data),
    .me_srca_last(me_srca_last),
    .me_srcb_valid(me_srcb_valid),
    .me_srcb_ready(pin_me_srcb_ready),
    .me_srcb_data(me_srcb_data),
    .me_srcb_last(me_srcb_last),
    .me_pack_valid(pin_me_pack_valid),
    .me_pack_ready(me_pack_ready),
    .me_pack_data(pin_me_pack_data),
    .noc_in_valid(pin_noc_in_valid),
    .noc_in_ready(noc_in_ready),
    .noc_in_write(pin_noc_in_write),
    .noc_in_cb(pin_noc_in_cb),
    .noc_in_tile(pin_noc_in_tile),
    .noc_in_beat(pin_noc_in_beat),
    .noc_in_data(pin_noc_in_data),
    .noc_out_valid(noc_out_valid),
    .noc_out_ready(pin_noc_out_ready),
    .noc_out_data(noc_out_data),
    .ptr_in_op_valid(pin_ptr_in_op_valid),
    .ptr_in_op_ready(ptr_in_op_ready),
    .ptr_in_op_kind(pin_ptr_in_op_kind),
    .ptr_in_op_cb(pin_ptr_in_op_cb),
    .ptr_in_op_transpose(pin_ptr_in_op_transpose),
    .ptr_in_upd_valid(pin_ptr_in_upd_valid),
    .ptr_in_upd_ready(ptr_in_upd_ready),
    .ptr_in_upd_cb(pin_ptr_in_upd_cb),
    .ptr_in_upd_pop(pin_ptr_in_upd_pop),
    .ptr_in_upd_tiles(pin_ptr_in_upd_tiles),
    .ptr_out_valid(ptr_out_valid),
    .ptr_out_ready(pin_ptr_out_ready),
    .ptr_out_kind(ptr_out_kind),
    .ptr_out_cb(ptr_out_cb),
    .cfg_req(pin_cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(pin_cfg_write),
    .cfg_addr(pin_cfg_addr),
    .cfg_wdata(pin_cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real cfg_period_ns = 10.0;
  real cfg_phase_ns = 0.0;
  bit clocks_on = 1'b0;
  int errors = 0;
  longint cyc = 0;
  longint cfg_cyc = 0;
  longint watchdog_cycles = 40000;
  int core_epoch = 0;
  int cfg_epoch = 0;
  bit judge = 1'b0;
  int pack_lanes = 4;
  int error_limit = MAX_ERRORS;

  function automatic void note(string msg);
    /*verilator no_inline_task*/
    $display("[%0d] %s", cyc, msg);
  endfunction

  function automatic void bench_end();
    /*verilator no_inline_task*/
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
      $error("testbench found %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic void fail(string msg);
    /*verilator no_inline_task*/
    errors++;
    $display("ERROR [%0d] %s", cyc, msg);
    if (errors >= error_limit)
      bench_end();
  endfunction

  // A fault of the bench itself, never of the design
  function automatic void bench_bug(string msg);
    /*verilator no_inline_task*/
    $display("ERROR [%0d] testbench: %s", cyc, msg);
    errors = MAX_ERRORS;
    bench_end();
  endfunction

  // Register mirror and credit model
  logic [31:0] mir_base [4];
  logic [31:0] mir_conf [4];
  int occ [4];
  int rd_next [4];
  int wr_next [4];
  int buffer_writes = 0;

  function automatic int cb_fmt(int cb);
    return int'(mir_conf[cb][2:0]);
  endfunction

  function automatic bit cb_layout(int cb);
    return mir_conf[cb][4];
  endfunction

  function automatic int cb_depth(int cb);
    return int'(mir_conf[cb][13:8]);
  endfunction

  function automatic int cb_stride(int cb);
    return int'(mir_conf[cb][20:16]);
  endfunction

  function automatic int cb_base(int cb);
    return int'(mir_base[cb][8:0]);
  endfunction

  function automatic int next_slot(int slot, int depth);
    return (depth == 0) ? 0 : (slot + 1) % depth;
  endfunction

  // Port queues
  typedef struct {
    bit write;
    int cb;
    int tile;
    int beat;
    logic [255:0] data;
    bit first;
    bit partial_ok;
    bit push_after;
    int open_word;
    logic [7:0] open_slices;
    longint probe;
    longint not_before;
    int tag;
  } noc_req_t;

  typedef struct {
    logic [255:0] data;
    logic [255:0] mask;
    int tag;
    int cb;
    int tile;
    int beat;
  } noc_exp_t;

  typedef struct {
    int kind;
    int cb;
    bit transpose;
    longint not_before;
    int tag;
  } op_req_t;

  typedef struct {
    int cb;
    bit pop;
    int tiles;
    longint not_before;
    int tag;
  } upd_req_t;

  typedef struct {
    logic [1023:0] data;
    int gap;
  } row_req_t;

  noc_req_t noc_q [$];
  noc_exp_t noc_exp_q [$];
  op_req_t op_q [$];
  upd_req_t upd_q [$];
  row_req_t row_q [$];
  int noc_tag_next = 1;
  int noc_acc_tag = 0;
  int noc_ret_tag = 0;
  int op_tag_next = 1;
  int op_acc_tag = 0;
  int upd_tag_next = 1;
  int upd_acc_tag = 0;
  longint upd_acc_cycle = 0;
  int cur_wr_img [4][32];
  int linked_push_tag = 0;
  longint linked_beat_cycle = 0;

  // Returned beats of chosen NoC reads, by tag
  bit keep_read [int];
  logic [255:0] kept_beat [int];

  // Where each accepted operation went, by tag
  int tag_stream [4096];
  int tag_seq [4096];

  // Counts per buffer since its last CONF write, for the issue rules
  int push_count [4];
  int pop_count [4];
  int unpack_count [4];
  int pack_count [4];
  int unpack_done_count [4];
  int pack_done_count [4];
  bit verbose = 1'b0;

  // Unpack completions per buffer by acceptance order since the last CONF write, and how
  // many of the first ones are all done
  int conf_epoch [4];
  bit done_mark [4][int];
  int done_in_order [4];

  // Unpack operation records per stream
  int u_acc [2];
  int u_rows [2];
  int u_done [2];
  int u_oldest [2];
  bit u_fin [2][RING];
  int u_cb [2][RING];
  int u_slot [2][RING];
  int u_fmt [2][RING];
  bit u_layout [2][RING];
  int u_base [2][RING];
  int u_stride [2][RING];
  bit u_tr [2][RING];
  bit u_snap [2][RING];
  longint u_acc_cyc [2][RING];
  longint u_done_cyc [2][RING];
  longint u_first_cyc [2][RING];
  longint u_last_cyc [2][RING];
  int u_need [2][RING];
  int u_epoch [2][RING];
  logic [511:0] u_exp [2][RING][32];
  int u_done_cb [2][4];

  // Pack operation records
  int p_acc;
  int p_rows;
  int p_done;
  int p_cb [RING];
  int p_slot [RING];
  int p_fmt [RING];
  bit p_layout [RING];
  int p_base [RING];
  int p_stride [RING];
  int p_img [RING];
  longint p_acc_cyc [RING];
  longint p_done_cyc [RING];
  int p_need [RING];
  int p_done_cb [4];

  // Command unit cycles of each buffer's last CBn_CONF clear and of its last update leaving the
  // queue, written by the update probe where it is built in and read only for reports
  bit probe_built = 1'b0;
  longint probe_clear_count [4];
  longint probe_leave_count [4];

  // Completion events in order, while a test records them
  bit event_log_on = 1'b0;
  int event_log [$];

  // Last cycle with a transfer on any port
  longint port_moved_cyc = 0;

  // A pack into guard_cb waits until guard_stream has taken guard_need rows of the tile that
  // starts at its row guard_start
  int guard_cb = -1;
  int guard_stream = 0;
  int guard_start = 0;
  int guard_need = 0;

  // Transfers seen at the last edge
  bit f_noc_in = 1'b0;
  bit f_op = 1'b0;
  bit f_upd = 1'b0;
  bit f_pack = 1'b0;
  bit noc_showing;
  bit op_showing;
  bit upd_showing;
  bit pack_showing;
  int pack_idle;

  // Samples taken just before the edge
  bit s_ok = 1'b0;
  bit s_noc_in;
  bit s_noc_write;
  logic [1:0] s_noc_cb;
  logic [4:0] s_noc_tile;
  logic [5:0] s_noc_beat;
  logic [255:0] s_noc_data;
  bit s_op;
  logic [1:0] s_op_kind;
  logic [1:0] s_op_cb;
  bit s_op_tr;
  bit s_upd;
  logic [1:0] s_upd_cb;
  bit s_upd_pop;
  logic [5:0] s_upd_tiles;
  bit s_pack;
  logic [1023:0] s_pack_data;
  bit s_src [2];
  logic [511:0] s_src_data [2];
  bit s_src_last [2];
  bit s_nocout;
  logic [255:0] s_nocout_data;
  bit s_ptrout;
  logic [1:0] s_ptrout_kind;
  logic [1:0] s_ptrout_cb;

  // Reset state
  bit core_in_reset = 1'b0;
  bit cfg_in_reset = 1'b0;
  bit core_fell_since_sample = 1'b0;
  realtime t_core_fall = 0.0;
  realtime t_cfg_fall = 0.0;
  int open_edges = -1;
  bit open_seen [3];
  bit open_check_on = 1'b0;

  // Pack bound probes
  bit bound_on = 1'b0;
  typedef struct {
    longint cycle;
    int seq;
    int row;
  } row_evt_t;
  row_evt_t bound_q [$];
  int bound_exact = 0;
  int bound_reads = 0;

  // Outbound items held until taken
  bit held_valid [4];
  logic [512:0] held_data [4];
  bit held_ok = 1'b0;
  int pack_ready_low = 0;
  int pack_frame_origin = -1;

  // Ready patterns for the ports where the bench is the sink
  int ready_mode [4];
  int ready_drop_pct = 0;
  int ready_long_pct = 0;
  int ready_long_left [4];
  int drop_len [4];
  int drop_valid_seen [4];
  bit drop_expect [4];

  // Engine
  int eng_role [4];
  int eng_owner [4];
  int eng_pref [4];
  int eng_rewrite [4];
  int eng_style = 0;
  int eng_transpose = 0;
  // Packed tiles read back through the NoC, one in this many (0: none); the others are popped unread
  int eng_drain_every = 1;
  int eng_drain_count = 0;
  int eng_limit [3];
  int eng_quota [3];
  bit eng_send = 1'b0;
  bit eng_fill = 1'b0;
  bit eng_alive = 1'b0;
  int eng_avail [4];
  int eng_pushed [4];
  bit eng_fill_busy [4];
  int free_q [4][$];
  typedef struct {
    int cb;
    int slot;
    int last_tag;
  } drain_t;
  drain_t drain_q [$];
  drain_t pop_q [$];
  int u_sent [2];
  int u_sent_cb [2][4];
  int p_sent;
  int p_sent_cb [4];
  int eng_pack_starved = 0;
  int eng_unpack_starved [2];
  int eng_rr = 0;
  int eng_pack_gap_max = 0;
  int upd_while_op_blocked = 0;
  bit cb_depth_changed [4];

  // Clocks
  initial begin : core_clock
    wait (clocks_on);
    #(period_ns * 0.5);
    forever begin
      ck_core = 1'b1;
      cyc++;
      core_commit();
      #(period_ns * 0.5);
      ck_core = 1'b0;
      #(period_ns * 0.4);
      core_sample();
      #(period_ns * 0.1);
    end
  end

  logic s_cfg_ack = 1'b0;
  logic [31:0] s_cfg_rdata = '0;
  bit cfg_acked_since = 1'b0;
  int cfg_master_phase = 0;
  logic [31:0] cfg_held_rdata = '0;

  initial begin : cfg_clock
    wait (clocks_on);
    #(cfg_phase_ns);
    forever begin
      ck_cfg = 1'b1;
      cfg_cyc++;
      #(cfg_period_ns * 0.5);
      ck_cfg = 1'b0;
      #(cfg_period_ns * 0.4);
      cfg_sample();
      #(cfg_period_ns * 0.1);
    end
  end

  // Each process acts at its own instant after the edge, ordered by its random stream,
  // so that the run does not depend on the simulator's order of processes
  task automatic core_step();
    /*verilator no_inline_task*/
    int stream;
    stream = rng_stream;
    @(posedge ck_core);
    #(period_ns * (0.25 + 0.002 * real'(stream)));
    rng_use(stream);
  endtask

  // Port drivers act after every process that feeds them
  task automatic driver_step();
    /*verilator no_inline_task*/
    @(posedge ck_core);
    #(period_ns * 0.35);
  endtask

  task automatic cfg_edge();
    /*verilator no_inline_task*/
    int stream;
    stream = rng_stream;
    @(posedge ck_cfg);
    rng_use(stream);
  endtask

  task automatic wait_ns(real delay);
    /*verilator no_inline_task*/
    int stream;
    stream = rng_stream;
    #(delay);
    rng_use(stream);
  endtask

  // Reset pins never move at a clock edge or a sample point, whose order against them would be free
  function automatic bit near_sample(realtime t, real first, real period);
    real phase;
    phase = (t - first) / period;
    phase = phase - $floor(phase);
    return phase < 0.01 || phase > 0.99 || (phase > 0.88 && phase < 0.92);
  endfunction

  task automatic away_from_edges();
    /*verilator no_inline_task*/
    while (near_sample($realtime, period_ns * 0.5, period_ns) || near_sample($realtime, cfg_phase_ns, cfg_period_ns))
      wait_ns(0.013);
  endtask

  task automatic wait_cfg_req();
    /*verilator no_inline_task*/
    int stream;
    stream = rng_stream;
    wait (cfg_req === 1'b1);
    rng_use(stream);
  endtask

  task automatic core_steps(int n);
    /*verilator no_inline_task*/
    repeat (n) core_step();
  endtask

  // Reset output checks
  function automatic void check_core_quiet(string when);
    /*verilator no_inline_task*/
    if (me_pack_ready !== 1'b0 || noc_in_ready !== 1'b0 || ptr_in_op_ready !== 1'b0 ||
        ptr_in_upd_ready !== 1'b0 || noc_out_valid !== 1'b0 || ptr_out_valid !== 1'b0 ||
        me_srca_valid !== 1'b0 || me_srcb_valid !== 1'b0 || cfg_ack !== 1'b0)
      fail($sformatf("%s: port not quiet (pack_ready %b noc_in_ready %b op_ready %b upd_ready %b noc_out_valid %b ptr_out_valid %b srca_valid %b srcb_valid %b cfg_ack %b)",
                     when, me_pack_ready, noc_in_ready, ptr_in_op_ready, ptr_in_upd_ready,
                     noc_out_valid, ptr_out_valid, me_srca_valid, me_srcb_valid, cfg_ack));
  endfunction

  function automatic void check_cfg_quiet(string when);
    /*verilator no_inline_task*/
    if (cfg_ack !== 1'b0)
      fail($sformatf("%s: cfg_ack is %b", when, cfg_ack));
  endfunction

  // Sample point
  function automatic void core_sample();
    realtime now;
    now = $realtime;
    s_ok = (rst_core_n === 1'b1);
    s_noc_in = noc_in_valid && noc_in_ready === 1'b1;
    s_noc_write = noc_in_write;
    s_noc_cb = noc_in_cb;
    s_noc_tile = noc_in_tile;
    s_noc_beat = noc_in_beat;
    s_noc_data = noc_in_data;
    s_op = ptr_in_op_valid && ptr_in_op_ready === 1'b1;
    s_op_kind = ptr_in_op_kind;
    s_op_cb = ptr_in_op_cb;
    s_op_tr = ptr_in_op_transpose;
    s_upd = ptr_in_upd_valid && ptr_in_upd_ready === 1'b1;
    s_upd_cb = ptr_in_upd_cb;
    s_upd_pop = ptr_in_upd_pop;
    s_upd_tiles = ptr_in_upd_tiles;
    s_pack = me_pack_valid && me_pack_ready === 1'b1;
    s_pack_data = me_pack_data;
    s_src[0] = me_srca_valid === 1'b1 && me_srca_ready;
    s_src_data[0] = me_srca_data;
    s_src_last[0] = me_srca_last;
    s_src[1] = me_srcb_valid === 1'b1 && me_srcb_ready;
    s_src_data[1] = me_srcb_data;
    s_src_last[1] = me_srcb_last;
    s_nocout = noc_out_valid === 1'b1 && noc_out_ready;
    s_nocout_data = noc_out_data;
    s_ptrout = ptr_out_valid === 1'b1 && ptr_out_ready;
    s_ptrout_kind = ptr_out_kind;
    s_ptrout_cb = ptr_out_cb;

    // An outbound item stays until it is taken
    if (held_ok && rst_core_n === 1'b1 && !core_fell_since_sample) begin
      if (held_valid[0] && (me_srca_valid !== 1'b1 || {me_srca_last, me_srca_data} !== held_data[0][512:0]))
        fail("me_srca changed before its row was taken");
      if (held_valid[1] && (me_srcb_valid !== 1'b1 || {me_srcb_last, me_srcb_data} !== held_data[1][512:0]))
        fail("me_srcb changed before its row was taken");
      if (held_valid[2] && (noc_out_valid !== 1'b1 || noc_out_data !== held_data[2][255:0]))
        fail("noc_out changed before its beat was taken");
      if (held_valid[3] && (ptr_out_valid !== 1'b1 || {ptr_out_kind, ptr_out_cb} !== held_data[3][3:0]))
        fail("ptr_out changed before its event was taken");
    end
    held_ok = (rst_core_n === 1'b1) && judge;
    held_valid[0] = me_srca_valid === 1'b1 && !s_src[0];
    held_data[0] = {me_srca_last, me_srca_data};
    held_valid[1] = me_srcb_valid === 1'b1 && !s_src[1];
    held_data[1] = {me_srcb_last, me_srcb_data};
    held_valid[2] = noc_out_valid === 1'b1 && !s_nocout;
    held_data[2] = noc_out_data;
    held_valid[3] = ptr_out_valid === 1'b1 && !s_ptrout;
    held_data[3] = {ptr_out_kind, ptr_out_cb};

    // Pack row r is taken only in frame cycle r mod 4 at 4 lanes, 2r mod 4 at 2 lanes. The bench
    // learns where the frames start from the first ready after a core reset.
    if (rst_core_n !== 1'b1) begin
      pack_frame_origin = -1;
      pack_ready_low = 0;
    end else begin
      int row_frame;
      int origin;
      bit under_way;
      row_frame = (pack_lanes == 4) ? p_rows % 4 : (2 * p_rows) % 4;
      origin = int'((cyc - longint'(row_frame)) % 4);
      if (origin < 0)
        origin += 4;
      if (me_pack_ready === 1'b1) begin
        if (pack_frame_origin < 0)
          pack_frame_origin = origin;
        else if (origin != pack_frame_origin)
          fail($sformatf("me_pack_ready high outside the frame cycle of pack row %0d (%0d lanes)",
                         p_rows % 32, pack_lanes));
      end

      // A pack under way offers its next row in that row's frame cycle, which comes within four cycles
      under_way = p_rows % 32 != 0 && p_rows / 32 < p_acc;
      if (under_way && me_pack_ready !== 1'b1)
        pack_ready_low++;
      else
        pack_ready_low = 0;
      if (pack_ready_low > 3)
        fail($sformatf("me_pack_ready low for %0d cycles in the middle of pack %0d (%0d lanes)",
                       pack_ready_low, p_rows / 32, pack_lanes));
      if (under_way && pack_frame_origin >= 0 && origin == pack_frame_origin && me_pack_ready !== 1'b1)
        fail($sformatf("me_pack_ready low in the frame cycle of row %0d in the middle of pack %0d (%0d lanes)",
                       p_rows % 32, p_rows / 32, pack_lanes));
    end

    // Quiet ports while a reset is low
    if (rst_core_n === 1'b0 && now - t_core_fall >= 1.0)
      check_core_quiet("rst_core_n low");
    if (rst_cfg_n === 1'b0 && now - t_cfg_fall >= 1.0)
      check_cfg_quiet("rst_cfg_n low");

    // Known control outputs once reset has acted
    if (judge && rst_core_n === 1'b1) begin
      if ($isunknown({me_srca_valid, me_srcb_valid, me_pack_ready, noc_in_ready, noc_out_valid,
                      ptr_in_op_ready, ptr_in_upd_ready, ptr_out_valid}))
        fail("unknown value on a valid or ready output");
      if (me_srca_valid === 1'b1 && $isunknown({me_srca_last, me_srca_data}))
        fail("unknown value on me_srca while valid");
      if (me_srcb_valid === 1'b1 && $isunknown({me_srcb_last, me_srcb_data}))
        fail("unknown value on me_srcb while valid");
      if (ptr_out_valid === 1'b1 && $isunknown({ptr_out_kind, ptr_out_cb}))
        fail("unknown value on ptr_out while valid");
    end

    core_fell_since_sample = 1'b0;

    // Ports open after a core reset
    if (open_check_on && rst_core_n === 1'b1) begin
      if (noc_in_ready === 1'b1)
        open_seen[0] = 1'b1;
      if (ptr_in_op_ready === 1'b1)
        open_seen[1] = 1'b1;
      if (ptr_in_upd_ready === 1'b1)
        open_seen[2] = 1'b1;
    end

    // Valid must come while the sink holds ready low
    if (me_srca_valid === 1'b1)
      drop_valid_seen[0]++;
    if (me_srcb_valid === 1'b1)
      drop_valid_seen[1]++;
    if (noc_out_valid === 1'b1)
      drop_valid_seen[2]++;
    if (ptr_out_valid === 1'b1)
      drop_valid_seen[3]++;
  endfunction

  function automatic void cfg_sample();
    realtime now;
    now = $realtime;
    s_cfg_ack = cfg_ack;
    s_cfg_rdata = cfg_rdata;
    if (cfg_ack === 1'b1)
      cfg_acked_since = 1'b1;
    if (rst_cfg_n === 1'b0 && now - t_cfg_fall >= 1.0)
      check_cfg_quiet("rst_cfg_n low (ck_cfg sample)");
    if (rst_core_n === 1'b0 && now - t_core_fall >= 1.0)
      check_cfg_quiet("rst_core_n low (ck_cfg sample)");
    if (judge && rst_cfg_n === 1'b1 && $isunknown(cfg_ack))
      fail("unknown value on cfg_ack");
    if (judge && cfg_ack === 1'b1 && !cfg_write && $isunknown(cfg_rdata))
      fail("unknown value on cfg_rdata during a read acknowledge");
    if (judge && cfg_ack === 1'b1 && cfg_master_phase == 0 && rst_cfg_n === 1'b1 && rst_core_n === 1'b1)
      fail("cfg_ack high with no request");
    if (cfg_ack === 1'b1 && cfg_master_phase == 2 && !cfg_write && cfg_rdata !== cfg_held_rdata)
      fail("cfg_rdata changed while cfg_ack was high");
  endfunction

  // Snapshot of the rows an unpack will deliver
  function automatic void unpack_snapshot(int s, int seq);
    /*verilator no_inline_task*/
    int i;
    int id;
    int cls;
    bit ok;
    i = seq % RING;
    if (u_snap[s][i])
      return;
    cls = noc_class(u_fmt[s][i]);
    id = slot_image(u_base[s][i], u_stride[s][i], u_slot[s][i], tile_words(cls));
    u_snap[s][i] = 1'b1;
    if (id < 0 || img_cls[id] != cls || img_layout[id] != u_layout[s][i]) begin
      fail($sformatf("unpack %0d on stream %0d ran on cb%0d slot %0d before a whole %s tile was there",
                     seq, s, u_cb[s][i], u_slot[s][i], class_name(cls)));
      for (int r = 0; r < 32; r++)
        u_exp[s][i][r] = 'x;
      return;
    end
    for (int r = 0; r < 32; r++) begin
      u_exp[s][i][r] = img_unpack_row(id, r, u_tr[s][i], ok);
      if (!ok)
        fail($sformatf("unpack %0d on stream %0d ran on a partly written tile in cb%0d slot %0d",
                       seq, s, u_cb[s][i], u_slot[s][i]));
    end
  endfunction

  // Commit at the edge
  function automatic void commit_noc_in();
    /*verilator no_inline_task*/
    noc_req_t q;
    noc_exp_t e;
    int cls;
    int id;
    int words;
    logic [255:0] data;
    logic [255:0] mask;
    if (noc_q.size() == 0) begin
      bench_bug("NoC transfer with nothing queued");
      return;
    end
    q = noc_q[0];
    if (s_noc_write != q.write || s_noc_cb != 2'(q.cb) || s_noc_tile != 5'(q.tile) || s_noc_beat != 6'(q.beat))
      bench_bug("NoC port fields differ from the queued request");
    cls = noc_class(cb_fmt(q.cb));
    words = tile_words(cls);
    if (q.write) begin
      if (q.beat < tile_beats(cls)) begin
        if (q.first) begin
          id = img_new(cls, cb_layout(q.cb), 1'b0);
          img_claim(id, cb_base(q.cb), cb_stride(q.cb), q.tile, words);
          cur_wr_img[q.cb][q.tile] = id;
        end else begin
          id = cur_wr_img[q.cb][q.tile];
          if (id < 0 || slot_image(cb_base(q.cb), cb_stride(q.cb), q.tile, words) != id)
            bench_bug($sformatf("NoC write beat %0d to cb%0d tile %0d without its first beat", q.beat, q.cb, q.tile));
        end
        if (q.open_slices != '0)
          img_zero_word(id, q.open_word, q.open_slices);
        img_noc_write(id, q.beat, q.data);
      end
    end else begin
      e.tag = q.tag;
      e.cb = q.cb;
      e.tile = q.tile;
      e.beat = q.beat;
      if (q.beat >= tile_beats(cls)) begin
        e.data = '0;
        e.mask = '1;
      end else begin
        id = slot_image(cb_base(q.cb), cb_stride(q.cb), q.tile, words);
        if (id < 0 || img_cls[id] != cls || img_layout[id] != cb_layout(q.cb)) begin
          data = '0;
          mask = '0;
        end else begin
          img_noc_read(id, q.beat, cyc, data, mask);
        end
        if (!q.partial_ok && mask != '1)
          bench_bug($sformatf("NoC read of cb%0d tile %0d beat %0d that the model does not know", q.cb, q.tile, q.beat));
        e.data = data;
        e.mask = mask;
        if (q.probe >= 0) begin
          bound_reads++;
          if (cyc - q.probe == PACK_BOUND)
            bound_exact++;
          if (cyc - q.probe < PACK_BOUND)
            bench_bug("pack bound probe accepted early");
        end
      end
      noc_exp_q.push_back(e);
    end
    noc_acc_tag = q.tag;
    if (q.push_after) begin
      upd_req_t u;
      u.cb = q.cb;
      u.pop = 1'b0;
      u.tiles = 1;
      u.not_before = 0;
      u.tag = upd_tag_next++;
      linked_push_tag = u.tag;
      linked_beat_cycle = cyc;
      if (upd_showing && upd_q.size() > 0)
        upd_q.insert(1, u);
      else
        upd_q.push_front(u);
    end
  endfunction

  function automatic void commit_op();
    /*verilator no_inline_task*/
    op_req_t q;
    int s;
    int i;
    if (op_q.size() == 0) begin
      bench_bug("operation transfer with nothing queued");
      return;
    end
    q = op_q[0];
    if (s_op_kind != 2'(q.kind) || s_op_cb != 2'(q.cb) || (q.kind < 2 && s_op_tr != q.transpose))
      bench_bug("operation port fields differ from the queued request");
    if (q.kind < 2) begin
      s = q.kind;
      i = u_acc[s] % RING;
      u_cb[s][i] = q.cb;
      u_slot[s][i] = rd_next[q.cb];
      u_fmt[s][i] = cb_fmt(q.cb);
      u_layout[s][i] = cb_layout(q.cb);
      u_base[s][i] = cb_base(q.cb);
      u_stride[s][i] = cb_stride(q.cb);
      u_tr[s][i] = q.transpose;
      u_snap[s][i] = 1'b0;
      u_fin[s][i] = 1'b0;
      u_acc_cyc[s][i] = cyc;
      u_need[s][i] = unpack_count[q.cb] + 1;
      u_epoch[s][i] = conf_epoch[q.cb];
      unpack_count[q.cb]++;
      tag_stream[q.tag % 4096] = s;
      tag_seq[q.tag % 4096] = u_acc[s];
      rd_next[q.cb] = next_slot(rd_next[q.cb], cb_depth(q.cb));
      u_acc[s]++;
      if (u_acc[s] - u_oldest[s] >= RING)
        bench_bug("too many unpack operations outstanding");
    end else begin
      i = p_acc % RING;
      p_cb[i] = q.cb;
      p_slot[i] = wr_next[q.cb];
      p_fmt[i] = cb_fmt(q.cb);
      p_layout[i] = cb_layout(q.cb);
      p_base[i] = cb_base(q.cb);
      p_stride[i] = cb_stride(q.cb);
      p_img[i] = -1;
      p_acc_cyc[i] = cyc;
      p_need[i] = pack_count[q.cb] - cb_depth(q.cb) + 1;
      pack_count[q.cb]++;
      tag_stream[q.tag % 4096] = 2;
      tag_seq[q.tag % 4096] = p_acc;
      wr_next[q.cb] = next_slot(wr_next[q.cb], cb_depth(q.cb));
      p_acc++;
      if (p_acc - p_done >= RING)
        bench_bug("too many pack operations outstanding");
    end
    op_acc_tag = q.tag;
  endfunction

  function automatic void commit_upd();
    /*verilator no_inline_task*/
    upd_req_t q;
    if (upd_q.size() == 0) begin
      bench_bug("pointer update with nothing queued");
      return;
    end
    q = upd_q[0];
    if (s_upd_cb != 2'(q.cb) || s_upd_pop != q.pop || s_upd_tiles != 6'(q.tiles))
      bench_bug("update port fields differ from the queued request");
    if (q.pop) begin
      occ[q.cb] = (occ[q.cb] - q.tiles) & 63;
      pop_count[q.cb] += q.tiles;
    end else begin
      occ[q.cb] = (occ[q.cb] + q.tiles) & 63;
      push_count[q.cb] += q.tiles;
    end
    if (op_showing && !s_op)
      upd_while_op_blocked++;
    upd_acc_tag = q.tag;
    upd_acc_cycle = cyc;
  endfunction

  function automatic void commit_pack_row();
    /*verilator no_inline_task*/
    int seq;
    int r;
    int i;
    row_evt_t ev;
    seq = p_rows / 32;
    r = p_rows % 32;
    if (seq >= p_acc) begin
      fail("me_pack took a row with no pack operation accepted");
      p_rows++;
      return;
    end
    i = seq % RING;
    if (r == 0) begin
      // Sound only where pops alone make room, since the bench sees pops before the design applies them
      if (push_count[p_cb[i]] == 0 && unpack_done_count[p_cb[i]] == 0 && !cb_depth_changed[p_cb[i]] &&
          pop_count[p_cb[i]] < p_need[i])
        fail($sformatf("pack %0d on cb%0d took its first row without credit (depth %0d, %0d pops so far)",
                       seq, p_cb[i], cb_depth(p_cb[i]), pop_count[p_cb[i]]));
      if (p_cb[i] == guard_cb && u_rows[guard_stream] < guard_start + guard_need)
        fail($sformatf("pack %0d on cb%0d took its first row while %s had taken %0d rows of the tile in its slot",
                       seq, p_cb[i], src_name(guard_stream),
                       (u_rows[guard_stream] > guard_start) ? u_rows[guard_stream] - guard_start : 0));
      p_img[i] = img_new(pack_class(p_fmt[i]), p_layout[i], 1'b1);
      img_claim(p_img[i], p_base[i], p_stride[i], p_slot[i], tile_words(pack_class(p_fmt[i])));
    end
    img_pack_row(p_img[i], r, s_pack_data, cyc);
    if (bound_on) begin
      ev.cycle = cyc;
      ev.seq = seq;
      ev.row = r;
      bound_q.push_back(ev);
    end
    p_rows++;
  endfunction

  function automatic string src_name(int s);
    if (s == 1)
      return "me_srcb";
    return "me_srca";
  endfunction

  function automatic string unpack_desc(int s, int i);
    /*verilator no_inline_task*/
    string d;
    d = $sformatf("cb%0d slot %0d %s", u_cb[s][i], u_slot[s][i], class_name(noc_class(u_fmt[s][i])));
    if (u_layout[s][i])
      d = {d, " faces"};
    if (u_tr[s][i])
      d = {d, " transposed"};
    return d;
  endfunction

  function automatic void commit_src(int s);
    /*verilator no_inline_task*/
    int seq;
    int r;
    int i;
    seq = u_rows[s] / 32;
    r = u_rows[s] % 32;
    if (seq >= u_acc[s]) begin
      fail($sformatf("%s row with no unpack operation", src_name(s)));
      u_rows[s]++;
      return;
    end
    i = seq % RING;
    // Sound only where pushes alone fill the buffer
    if (r == 0 && pop_count[u_cb[s][i]] == 0 && pack_done_count[u_cb[s][i]] == 0 &&
        push_count[u_cb[s][i]] < u_need[s][i])
      fail($sformatf("%s tile %0d on cb%0d started before its tile was pushed", src_name(s), seq, u_cb[s][i]));
    if (r == 0 && verbose)
      note($sformatf("%s tile %0d (%s) starts %0d cycles after it was taken", src_name(s), seq, unpack_desc(s, i),
                     cyc - u_acc_cyc[s][i]));
    if (r == 0)
      u_first_cyc[s][i] = cyc;
    if (r == 31)
      u_last_cyc[s][i] = cyc;
    unpack_snapshot(s, seq);
    if (s_src_data[s] !== u_exp[s][i][r]) begin
      for (int c = 0; c < 32; c++)
        if (s_src_data[s][16*c +: 16] !== u_exp[s][i][r][16*c +: 16]) begin
          fail($sformatf("%s tile %0d (%s) row %0d col %0d: expected %h, seen %h", src_name(s), seq,
                         unpack_desc(s, i), r, c, u_exp[s][i][r][16*c +: 16], s_src_data[s][16*c +: 16]));
          break;
        end
    end
    if (s_src_last[s] !== (r == 31))
      fail($sformatf("%s_last is %b on row %0d of tile %0d", src_name(s), s_src_last[s], r, seq));
    u_rows[s]++;
  endfunction

  function automatic void commit_noc_out();
    /*verilator no_inline_task*/
    noc_exp_t e;
    if (noc_exp_q.size() == 0) begin
      fail("noc_out beat with no read request");
      return;
    end
    e = noc_exp_q.pop_front();
    if (keep_read.exists(e.tag))
      kept_beat[e.tag] = s_nocout_data;
    if ((s_nocout_data & e.mask) !== (e.data & e.mask)) begin
      for (int k = 0; k < 32; k++)
        if ((s_nocout_data[8*k +: 8] & e.mask[8*k +: 8]) !== (e.data[8*k +: 8] & e.mask[8*k +: 8])) begin
          fail($sformatf("noc_out cb%0d tile %0d beat %0d byte %0d: expected %h, seen %h",
                         e.cb, e.tile, e.beat, k, e.data[8*k +: 8], s_nocout_data[8*k +: 8]));
          break;
        end
    end
    noc_ret_tag = e.tag;
  endfunction

  function automatic void mark_done_in_order(int s, int i, int seq);
    /*verilator no_inline_task*/
    int cb;
    cb = u_cb[s][i];
    if (done_in_order[cb] + 1 < u_need[s][i])
      fail($sformatf("ptr_out reports %s tile %0d (%s) done, unpack %0d of its buffer, while unpack %0d is not",
                     src_name(s), seq, unpack_desc(s, i), u_need[s][i], done_in_order[cb] + 1));
    done_mark[cb][u_need[s][i]] = 1'b1;
    while (done_mark[cb].exists(done_in_order[cb] + 1))
      done_in_order[cb]++;
  endfunction

  function automatic void commit_ptr_out();
    /*verilator no_inline_task*/
    int kind;
    int cb;
    int seq;
    int i;
    kind = int'(s_ptrout_kind);
    cb = int'(s_ptrout_cb);
    if (event_log_on)
      event_log.push_back(4 * kind + cb);
    if (kind < 2) begin
      // Find the oldest operation of the stream on the named buffer. Unpack events come in order on
      // each buffer only, so one stream's events on two buffers may pass each other.
      seq = u_oldest[kind];
      while (seq < u_acc[kind] && (u_fin[kind][seq % RING] || u_cb[kind][seq % RING] != cb))
        seq++;
      if (seq >= u_acc[kind]) begin
        fail($sformatf("ptr_out unpack %0d done on cb%0d with no operation of its stream outstanding there", kind, cb));
        return;
      end
      i = seq % RING;

      // A tile is reported free only after every earlier tile of its buffer
      if (u_epoch[kind][i] == conf_epoch[u_cb[kind][i]])
        mark_done_in_order(kind, i, seq);
      unpack_snapshot(kind, seq);
      u_done_cyc[kind][i] = cyc;
      u_fin[kind][i] = 1'b1;
      while (u_oldest[kind] < u_acc[kind] && u_fin[kind][u_oldest[kind] % RING])
        u_oldest[kind]++;
      u_done[kind]++;
      u_done_cb[kind][u_cb[kind][i]]++;
      unpack_done_count[u_cb[kind][i]]++;
      if (verbose)
        note($sformatf("unpack %0d done on stream %0d cb%0d, %0d cycles after it was taken", seq, kind, cb,
                       cyc - u_acc_cyc[kind][i]));
      occ[u_cb[kind][i]] = (occ[u_cb[kind][i]] - 1) & 63;
      if (eng_role[u_cb[kind][i]] == 1)
        free_q[u_cb[kind][i]].push_back(u_slot[kind][i]);
    end else if (kind == 2) begin
      drain_t d;
      if (p_done >= p_acc) begin
        fail($sformatf("ptr_out pack done on cb%0d with no operation outstanding", cb));
        return;
      end
      seq = p_done;
      i = seq % RING;
      if (p_cb[i] != cb)
        fail($sformatf("ptr_out pack done names cb%0d, operation %0d was on cb%0d", cb, seq, p_cb[i]));
      if (p_rows < 32 * (seq + 1))
        fail($sformatf("pack %0d done after only %0d of its rows", seq, p_rows - 32 * seq));
      if (p_img[i] >= 0)
        img_complete[p_img[i]] = 1'b1;
      p_done_cyc[i] = cyc;
      p_done++;
      p_done_cb[p_cb[i]]++;
      pack_done_count[p_cb[i]]++;
      occ[p_cb[i]] = (occ[p_cb[i]] + 1) & 63;
      if (eng_role[p_cb[i]] == 2) begin
        d.cb = p_cb[i];
        d.slot = p_slot[i];
        d.last_tag = 0;
        drain_q.push_back(d);
      end
    end else begin
      fail($sformatf("ptr_out kind 3 on cb%0d", cb));
    end
  endfunction

  function automatic void core_commit();
    f_noc_in = 1'b0;
    f_op = 1'b0;
    f_upd = 1'b0;
    f_pack = 1'b0;
    if (!s_ok || rst_core_n !== 1'b1 || core_fell_since_sample)
      return;
    if (open_check_on && open_edges >= 0) begin
      open_edges++;
      if (open_edges == 16) begin
        open_check_on = 1'b0;
        if (!open_seen[0] || !open_seen[1] || !open_seen[2])
          fail($sformatf("ports closed 16 cycles after rst_core_n rose (noc_in %b op %b upd %b)",
                         open_seen[0], open_seen[1], open_seen[2]));
      end
    end
    f_noc_in = s_noc_in;
    f_op = s_op;
    f_upd = s_upd;
    f_pack = s_pack;
    if (s_noc_in || s_op || s_upd || s_pack || s_src[0] || s_src[1] || s_nocout || s_ptrout)
      port_moved_cyc = cyc;
    if (s_noc_in)
      commit_noc_in();
    if (s_op)
      commit_op();
    if (s_upd)
      commit_upd();
    if (s_pack)
      commit_pack_row();
    if (s_src[0])
      commit_src(0);
    if (s_src[1])
      commit_src(1);
    if (s_nocout)
      commit_noc_out();
    if (s_ptrout)
      commit_ptr_out();
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cyc));
      bench_end();
    end
  endfunction

  // Drivers present at the drive point
  function automatic void noc_present();
    if (!noc_showing && noc_q.size() > 0 && cyc + 1 >= noc_q[0].not_before) begin
      noc_in_valid = 1'b1;
      noc_in_write = noc_q[0].write;
      noc_in_cb = 2'(noc_q[0].cb);
      noc_in_tile = 5'(noc_q[0].tile);
      noc_in_beat = 6'(noc_q[0].beat);
      noc_in_data = noc_q[0].write ? noc_q[0].data : {8{32'(noc_q[0].tag)}};
      noc_showing = 1'b1;
    end else if (!noc_showing) begin
      noc_in_valid = 1'b0;
    end
  endfunction

  function automatic void op_present();
    if (!op_showing && op_q.size() > 0 && cyc + 1 >= op_q[0].not_before) begin
      ptr_in_op_valid = 1'b1;
      ptr_in_op_kind = 2'(op_q[0].kind);
      ptr_in_op_cb = 2'(op_q[0].cb);
      ptr_in_op_transpose = op_q[0].transpose;
      op_showing = 1'b1;
    end else if (!op_showing) begin
      ptr_in_op_valid = 1'b0;
    end
  endfunction

  function automatic void upd_present();
    if (!upd_showing && upd_q.size() > 0 && cyc + 1 >= upd_q[0].not_before) begin
      ptr_in_upd_valid = 1'b1;
      ptr_in_upd_cb = 2'(upd_q[0].cb);
      ptr_in_upd_pop = upd_q[0].pop;
      ptr_in_upd_tiles = 6'(upd_q[0].tiles);
      upd_showing = 1'b1;
    end else if (!upd_showing) begin
      ptr_in_upd_valid = 1'b0;
    end
  endfunction

  function automatic void pack_present();
    if (!pack_showing && row_q.size() > 0 && pack_idle >= row_q[0].gap) begin
      me_pack_valid = 1'b1;
      me_pack_data = row_q[0].data;
      pack_showing = 1'b1;
    end else if (!pack_showing) begin
      me_pack_valid = 1'b0;
    end
  endfunction

  initial begin : noc_driver
    wait (clocks_on);
    forever begin
      driver_step();
      if (core_in_reset)
        continue;
      if (noc_showing && f_noc_in) begin
        void'(noc_q.pop_front());
        noc_showing = 1'b0;
      end
      noc_present();
    end
  end

  initial begin : op_driver
    wait (clocks_on);
    forever begin
      driver_step();
      if (core_in_reset)
        continue;
      if (op_showing && f_op) begin
        void'(op_q.pop_front());
        op_showing = 1'b0;
      end
      op_present();
    end
  end

  initial begin : upd_driver
    wait (clocks_on);
    forever begin
      driver_step();
      if (core_in_reset)
        continue;
      if (upd_showing && f_upd) begin
        void'(upd_q.pop_front());
        upd_showing = 1'b0;
      end
      upd_present();
    end
  end

  initial begin : pack_driver
    wait (clocks_on);
    forever begin
      driver_step();
      if (core_in_reset)
        continue;
      if (pack_showing && f_pack) begin
        void'(row_q.pop_front());
        pack_showing = 1'b0;
        pack_idle = 0;
      end else if (!pack_showing) begin
        pack_idle++;
      end
      pack_present();
    end
  end

  // Sink readies
  function automatic bit ready_value(int port);
    if (ready_mode[port] == 0)
      return 1'b1;
    if (ready_mode[port] == 2)
      return 1'b0;
    if (ready_long_left[port] > 0) begin
      ready_long_left[port]--;
      return 1'b0;
    end
    if (port_chance(ready_long_pct)) begin
      ready_long_left[port] = 12 + int'(port_rand32() % 37);
      return 1'b0;
    end
    return !port_chance(ready_drop_pct);
  endfunction

  function automatic string sink_name(int port);
    case (port)
      0: return "me_srca";
      1: return "me_srcb";
      2: return "noc_out";
      default: return "ptr_out";
    endcase
  endfunction

  // A source of outbound items must raise valid without waiting for ready
  function automatic bit sink_has_work(int port);
    if (port < 2)
      return u_rows[port] % 32 != 0 && u_rows[port] < 32 * u_acc[port];
    if (port == 2)
      return noc_exp_q.size() > 0 && noc_acc_tag > 0;
    return 1'b0;
  endfunction

  initial begin : ready_driver
    bit value;
    wait (clocks_on);
    forever begin
      driver_step();
      for (int port = 0; port < 4; port++) begin
        value = ready_value(port);
        if (!value) begin
          if (drop_len[port] == 0) begin
            drop_valid_seen[port] = 0;
            drop_expect[port] = sink_has_work(port);
          end
          drop_len[port]++;
        end else begin
          if (drop_len[port] >= 24 && drop_expect[port] && drop_valid_seen[port] == 0 && !core_in_reset)
            fail($sformatf("%s valid stayed low through a %0d-cycle ready drop with items due",
                           sink_name(port), drop_len[port]));
          drop_len[port] = 0;
        end
        case (port)
          0: me_srca_ready = value;
          1: me_srcb_ready = value;
          2: noc_out_ready = value;
          default: ptr_out_ready = value;
        endcase
      end
    end
  end

  // Register port master on ck_cfg
  bit cfg_busy = 1'b0;
  bit cfg_waiting_ack = 1'b0;
  int cfg_last_edges = 0;
  int cfg_last_total = 0;
  int cfg_max_edges = 0;
  int cfg_max_total = 0;
  realtime t_cfg_ack_seen = 0.0;

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    /*verilator no_inline_task*/
    int epoch;
    int waited;
    while (cfg_busy)
      cfg_edge();
    cfg_busy = 1'b1;
    done = 1'b0;
    rdata = '0;
    while (rst_cfg_n !== 1'b1)
      cfg_edge();
    epoch = cfg_epoch;
    cfg_edge();
    wait_ns(cfg_period_ns * 0.25);
    if (epoch == cfg_epoch) begin
      cfg_req = 1'b1;
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = write ? wdata : 32'(rand32());
      cfg_waiting_ack = 1'b1;
      cfg_master_phase = 1;
      waited = 0;
      forever begin
        cfg_edge();
        waited++;
        if (epoch != cfg_epoch)
          break;
        if (s_cfg_ack === 1'b1) begin
          done = 1'b1;
          rdata = s_cfg_rdata;
          cfg_held_rdata = s_cfg_rdata;
          t_cfg_ack_seen = $realtime;
          break;
        end
        if (waited > CFG_TIMEOUT) begin
          fail($sformatf("register %s of 0x%02h not acknowledged in %0d ck_cfg cycles",
                         write ? "write" : "read", addr, CFG_TIMEOUT));
          break;
        end
      end
      cfg_waiting_ack = 1'b0;
      cfg_last_edges = waited;
      if (done) begin
        wait_ns(cfg_period_ns * 0.25);
        cfg_req = 1'b0;
        cfg_master_phase = 2;
        waited = 0;
        forever begin
          cfg_edge();
          waited++;
          if (epoch != cfg_epoch || s_cfg_ack === 1'b0)
            break;
          if (waited > CFG_TIMEOUT) begin
            fail($sformatf("cfg_ack of 0x%02h stayed high after cfg_req fell", addr));
            break;
          end
        end
        cfg_last_total = cfg_last_edges + waited;
      end
    end
    cfg_waiting_ack = 1'b0;
    cfg_master_phase = 0;
    cfg_busy = 1'b0;
  endtask

  // Apply a finished write to the mirror
  function automatic void reg_written(logic [7:0] addr, logic [31:0] data);
    /*verilator no_inline_task*/
    logic [7:0] a;
    int cb;
    a = {addr[7:2], 2'b00};
    if (a < 8'h10 || a >= 8'h50)
      return;
    cb = int'((a - 8'h10) >> 4);
    if (a[3:0] == 4'h0 || a[3:0] == 4'h4)
      buffer_writes++;
    case (a[3:0])
      4'h0: mir_base[cb] = data & 32'h1FF;
      4'h4: begin
        mir_conf[cb] = data & 32'h001F_3F17;
        occ[cb] = 0;
        rd_next[cb] = 0;
        wr_next[cb] = 0;
        push_count[cb] = 0;
        pop_count[cb] = 0;
        unpack_count[cb] = 0;
        pack_count[cb] = 0;
        unpack_done_count[cb] = 0;
        pack_done_count[cb] = 0;
        conf_epoch[cb]++;
        done_mark[cb].delete();
        done_in_order[cb] = 0;
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, output bit done);
    /*verilator no_inline_task*/
    logic [31:0] unused;
    int epoch;
    epoch = core_epoch;
    cfg_access(1'b1, addr, data, unused, done);
    if (done)
      reg_written(addr, data);
    if (done && epoch == core_epoch && !cfg_in_reset) begin
      if (cfg_last_edges > cfg_max_edges)
        cfg_max_edges = cfg_last_edges;
      if (cfg_last_total > cfg_max_total)
        cfg_max_total = cfg_last_total;
    end
  endtask

  task automatic reg_set(logic [7:0] addr, logic [31:0] data);
    /*verilator no_inline_task*/
    bit done;
    reg_write(addr, data, done);
    if (!done)
      fail($sformatf("register write of 0x%02h did not finish", addr));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    /*verilator no_inline_task*/
    bit done;
    cfg_access(1'b0, addr, '0, data, done);
    if (!done)
      fail($sformatf("register read of 0x%02h did not finish", addr));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    /*verilator no_inline_task*/
    logic [31:0] seen;
    reg_read(addr, seen);
    if (seen !== expected)
      fail($sformatf("%s: register 0x%02h expected %h, seen %h", what, addr, expected, seen));
  endtask

  function automatic logic [31:0] mirror_value(logic [7:0] addr);
    /*verilator no_inline_task*/
    logic [7:0] a;
    int cb;
    a = {addr[7:2], 2'b00};
    if (a == REG_ID)
      return ID_FIXED | 32'(pack_lanes);
    if (a < 8'h10 || a >= 8'h50)
      return 32'h0;
    cb = int'((a - 8'h10) >> 4);
    case (a[3:0])
      4'h0: return mir_base[cb];
      4'h4: return mir_conf[cb];
      4'h8: return state_word(occ[cb], rd_next[cb], wr_next[cb]);
      default: return 32'h0;
    endcase
  endfunction

  task automatic expect_state(int cb, string what);
    /*verilator no_inline_task*/
    reg_expect(reg_state(cb), state_word(occ[cb], rd_next[cb], wr_next[cb]), $sformatf("%s CB%0d_STATE", what, cb));
  endtask

  task automatic set_buffer(int cb, int fmt, bit layout, int depth, int stride, int base);
    /*verilator no_inline_task*/
    if (mir_base[cb] != 32'(base))
      reg_set(reg_base(cb), 32'(base));
    reg_set(reg_conf(cb), conf_word(fmt, layout, depth, stride));
  endtask

  task automatic read_id();
    /*verilator no_inline_task*/
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h504B02 || id[7:4] !== 4'h0)
      fail($sformatf("ID reads %h", id));
    if (id[3:0] != 4'd2 && id[3:0] != 4'd4)
      fail($sformatf("ID gives PACK_LANES %0d", id[3:0]));
    pack_lanes = int'(id[3:0]);
  endtask

  // Clear all ck_core state of the bench
  function automatic void flush_core();
    /*verilator no_inline_task*/
    noc_q.delete();
    noc_exp_q.delete();
    op_q.delete();
    upd_q.delete();
    row_q.delete();
    bound_q.delete();
    noc_showing = 1'b0;
    op_showing = 1'b0;
    upd_showing = 1'b0;
    pack_showing = 1'b0;
    pack_idle = 0;
    noc_acc_tag = noc_tag_next - 1;
    noc_ret_tag = noc_tag_next - 1;
    op_acc_tag = op_tag_next - 1;
    upd_acc_tag = upd_tag_next - 1;
    for (int s = 0; s < 2; s++) begin
      u_acc[s] = 0;
      u_rows[s] = 0;
      u_done[s] = 0;
      u_oldest[s] = 0;
      u_sent[s] = 0;
      for (int cb = 0; cb < 4; cb++) begin
        u_done_cb[s][cb] = 0;
        u_sent_cb[s][cb] = 0;
      end
    end
    p_acc = 0;
    p_rows = 0;
    p_done = 0;
    p_sent = 0;
    for (int cb = 0; cb < 4; cb++) begin
      mir_base[cb] = '0;
      mir_conf[cb] = '0;
      occ[cb] = 0;
      rd_next[cb] = 0;
      wr_next[cb] = 0;
      p_done_cb[cb] = 0;
      p_sent_cb[cb] = 0;
      push_count[cb] = 0;
      pop_count[cb] = 0;
      unpack_count[cb] = 0;
      pack_count[cb] = 0;
      unpack_done_count[cb] = 0;
      pack_done_count[cb] = 0;
      conf_epoch[cb]++;
      done_mark[cb].delete();
      done_in_order[cb] = 0;
      cb_depth_changed[cb] = 1'b0;
      eng_role[cb] = 0;
      eng_avail[cb] = 0;
      eng_fill_busy[cb] = 1'b0;
      free_q[cb].delete();
      for (int t = 0; t < 32; t++)
        cur_wr_img[cb][t] = -1;
    end
    drain_q.delete();
    pop_q.delete();
    for (int port = 0; port < 4; port++)
      drop_expect[port] = 1'b0;
    eng_alive = 1'b0;
    eng_send = 1'b0;
    eng_fill = 1'b0;
    model_core_reset();
  endfunction

  // Reset pins
  task automatic core_reset_fall();
    away_from_edges();
    rst_core_n = 1'b0;
    core_fell_since_sample = 1'b1;
    t_core_fall = $realtime;
    core_in_reset = 1'b1;
    core_epoch++;
    open_check_on = 1'b0;
    flush_core();
    fork
      begin
        #(1.0);
        if (rst_core_n === 1'b0)
          check_core_quiet("1.0 ns after rst_core_n fell");
      end
    join_none
  endtask

  // Valid drops at release so that no stale item is taken, and queued items show at once
  task automatic core_reset_rise();
    if ($realtime - t_core_fall < RESET_NS)
      wait_ns(RESET_NS - ($realtime - t_core_fall));
    away_from_edges();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    noc_in_valid = 1'b0;
    ptr_in_op_valid = 1'b0;
    ptr_in_upd_valid = 1'b0;
    me_pack_valid = 1'b0;
    noc_present();
    op_present();
    upd_present();
    pack_present();
    open_seen[0] = 1'b0;
    open_seen[1] = 1'b0;
    open_seen[2] = 1'b0;
    open_edges = 0;
    open_check_on = 1'b1;
  endtask

  task automatic cfg_reset_fall();
    away_from_edges();
    rst_cfg_n = 1'b0;
    t_cfg_fall = $realtime;
    cfg_in_reset = 1'b1;
    cfg_epoch++;
    cfg_req = 1'b0;
    cfg_master_phase = 0;
    fork
      begin
        #(1.0);
        if (rst_cfg_n === 1'b0)
          check_cfg_quiet("1.0 ns after rst_cfg_n fell");
      end
    join_none
  endtask

  task automatic cfg_reset_rise();
    if ($realtime - t_cfg_fall < RESET_NS)
      wait_ns(RESET_NS - ($realtime - t_cfg_fall));
    away_from_edges();
    rst_cfg_n = 1'b1;
    cfg_in_reset = 1'b0;
  endtask

  // The register port answers a request present at release within 8 ck_cfg edges
  task automatic check_cfg_ack_bound(string what);
    /*verilator no_inline_task*/
    longint start;
    start = cfg_cyc;
    cfg_acked_since = 1'b0;
    while (cfg_cyc < start + 8)
      cfg_edge();
    wait_ns(cfg_period_ns * 0.95);
    if (!cfg_acked_since)
      fail($sformatf("%s: no cfg_ack within 8 ck_cfg cycles of the reset release", what));
  endtask

  task automatic both_reset(real low_ns);
    core_reset_fall();
    cfg_reset_fall();
    wait_ns(low_ns);
    core_reset_rise();
    cfg_reset_rise();
  endtask

  // Queueing requests
  function automatic int noc_enqueue(bit write, int cb, int tile, int beat, logic [255:0] data,
                                     bit first, bit partial_ok, longint not_before, longint probe);
    /*verilator no_inline_task*/
    noc_req_t q;
    q.write = write;
    q.cb = cb;
    q.tile = tile;
    q.beat = beat;
    q.data = data;
    q.first = first;
    q.partial_ok = partial_ok;
    q.push_after = 1'b0;
    q.open_word = -1;
    q.open_slices = '0;
    q.probe = probe;
    q.not_before = not_before;
    q.tag = noc_tag_next++;
    noc_q.push_back(q);
    return q.tag;
  endfunction

  // Whole tile of new contents, beats in order
  function automatic int noc_write_tile(int cb, int tile, int style, bit push_after);
    /*verilator no_inline_task*/
    int cls;
    int tag;
    cls = noc_class(cb_fmt(cb));
    gen_tile(cls, style);
    tag = 0;
    for (int b = 0; b < tile_beats(cls); b++)
      tag = noc_enqueue(1'b1, cb, tile, b, gen_beat(cls, cb_layout(cb), b), b == 0, 1'b0, 0, -1);
    if (push_after)
      noc_q[noc_q.size() - 1].push_after = 1'b1;
    return tag;
  endfunction

  // Same tile with its groups of beats in reverse order; a group holds whole words
  function automatic int noc_write_tile_reversed(int cb, int tile, int style, int group);
    /*verilator no_inline_task*/
    int cls;
    int tag;
    int beats;
    bit first;
    cls = noc_class(cb_fmt(cb));
    beats = tile_beats(cls);
    gen_tile(cls, style);
    tag = 0;
    first = 1'b1;
    for (int g = beats / group - 1; g >= 0; g--)
      for (int b = group * g; b < group * (g + 1); b++) begin
        tag = noc_enqueue(1'b1, cb, tile, b, gen_beat(cls, cb_layout(cb), b), first, 1'b0, 0, -1);
        first = 1'b0;
      end
    return tag;
  endfunction

  // Tile with words written in part: each word gets some of its beats, in any order, and every
  // slice that its beats reach gets at least one. Mode 0 keeps random beats, mode 1 only the
  // beats of the word's first row or row pair, and the words go in random order.
  function automatic int noc_write_tile_parts(int cb, int tile, int style, int mode);
    /*verilator no_inline_task*/
    int cls;
    bit layout;
    int beats;
    int words;
    int order [$];
    int group [$];
    int kept [$];
    int tag;
    int j;
    int t;
    logic [7:0] covered;
    bit first;
    cls = noc_class(cb_fmt(cb));
    layout = cb_layout(cb);
    beats = tile_beats(cls);
    words = (cls == CLS_BF16) ? 16 : (cls == CLS_MX4) ? 4 : 8;
    gen_tile(cls, style);

    // Shuffle the words; the scale beat goes whole, as a word of its own
    for (int w = 0; w < words; w++)
      order.push_back(w);
    if (cls == CLS_MX4)
      order.push_back(-1);
    for (int n = order.size() - 1; n > 0; n--) begin
      j = rand_range(0, n);
      t = order[n];
      order[n] = order[j];
      order[j] = t;
    end

    tag = 0;
    first = 1'b1;
    foreach (order[g]) begin
      group.delete();
      kept.delete();
      for (int b = 0; b < beats; b++)
        if (beat_word(cls, layout, b) == order[g])
          group.push_back(b);

      // Pick the beats, then add back any that a slice needs
      foreach (group[k]) begin
        if (order[g] < 0) begin
          kept.push_back(group[k]);
        end else if (mode == 1) begin
          if (k < group.size() / 2)
            kept.push_back(group[k]);
        end else if (chance(60)) begin
          kept.push_back(group[k]);
        end
      end
      covered = '0;
      foreach (kept[k])
        covered |= beat_slices(cls, layout, kept[k]);
      foreach (group[k])
        if ((beat_slices(cls, layout, group[k]) & ~covered) != '0) begin
          kept.push_back(group[k]);
          covered |= beat_slices(cls, layout, group[k]);
        end
      if (mode == 0)
        for (int n = kept.size() - 1; n > 0; n--) begin
          j = rand_range(0, n);
          t = kept[n];
          kept[n] = kept[j];
          kept[j] = t;
        end

      foreach (kept[k]) begin
        tag = noc_enqueue(1'b1, cb, tile, kept[k], gen_beat(cls, layout, kept[k]), first, 1'b0, 0, -1);
        if (k == 0 && order[g] >= 0) begin
          noc_q[noc_q.size() - 1].open_word = order[g];
          noc_q[noc_q.size() - 1].open_slices = covered;
        end
        first = 1'b0;
      end
    end
    return tag;
  endfunction

  function automatic int noc_read_tile(int cb, int tile);
    /*verilator no_inline_task*/
    int tag;
    tag = 0;
    for (int b = 0; b < tile_beats(noc_class(cb_fmt(cb))); b++)
      tag = noc_enqueue(1'b0, cb, tile, b, '0, 1'b0, 1'b0, 0, -1);
    return tag;
  endfunction

  function automatic int upd_enqueue(int cb, bit pop, int tiles, longint not_before);
    /*verilator no_inline_task*/
    upd_req_t q;
    q.cb = cb;
    q.pop = pop;
    q.tiles = tiles;
    q.not_before = not_before;
    q.tag = upd_tag_next++;
    upd_q.push_back(q);
    return q.tag;
  endfunction

  function automatic int op_enqueue(int kind, int cb, bit transpose, longint not_before);
    /*verilator no_inline_task*/
    op_req_t q;
    if (kind < 2) begin
      u_sent[kind]++;
      u_sent_cb[kind][cb]++;
    end else begin
      p_sent++;
      p_sent_cb[cb]++;
    end
    q.kind = kind;
    q.cb = cb;
    q.transpose = transpose;
    q.not_before = not_before;
    q.tag = op_tag_next++;
    op_q.push_back(q);
    return q.tag;
  endfunction

  function automatic int pack_enqueue_at(int cb, int style, int gap_max, longint not_before);
    /*verilator no_inline_task*/
    row_req_t row;
    for (int r = 0; r < 32; r++) begin
      row.data = gen_pack_row(style);
      row.gap = (gap_max > 0 && chance(50)) ? rand_range(1, gap_max) : 0;
      row_q.push_back(row);
    end
    return op_enqueue(2, cb, 1'b0, not_before);
  endfunction

  function automatic int pack_enqueue(int cb, int style, int gap_max);
    /*verilator no_inline_task*/
    return pack_enqueue_at(cb, style, gap_max, 0);
  endfunction

  // Waits, each bounded, each ended by a core reset
  task automatic wait_noc_accepted(int tag, int limit, string what);
    /*verilator no_inline_task*/
    int epoch;
    int n;
    epoch = core_epoch;
    n = 0;
    while (noc_acc_tag < tag && epoch == core_epoch) begin
      core_step();
      if (++n > limit) begin
        fail($sformatf("%s: NoC request not accepted in %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_noc_returned(int tag, int limit, string what);
    /*verilator no_inline_task*/
    int epoch;
    int n;
    epoch = core_epoch;
    n = 0;
    while (noc_ret_tag < tag && epoch == core_epoch) begin
      core_step();
      if (++n > limit) begin
        fail($sformatf("%s: NoC read data not returned in %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_upd_accepted(int tag, int limit, string what);
    /*verilator no_inline_task*/
    int epoch;
    int n;
    epoch = core_epoch;
    n = 0;
    while (upd_acc_tag < tag && epoch == core_epoch) begin
      core_step();
      if (++n > limit) begin
        fail($sformatf("%s: pointer update not taken in %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic bit op_finished(int tag);
    /*verilator no_inline_task*/
    int s;
    int seq;
    if (op_acc_tag < tag)
      return 1'b0;
    s = tag_stream[tag % 4096];
    seq = tag_seq[tag % 4096];
    if (s < 2)
      return (seq < u_oldest[s] || (seq < u_acc[s] && u_fin[s][seq % RING])) && u_rows[s] >= 32 * (seq + 1);
    return p_done > seq;
  endfunction

  task automatic wait_op(int tag, int limit, string what);
    /*verilator no_inline_task*/
    int epoch;
    int n;
    epoch = core_epoch;
    n = 0;
    while (!op_finished(tag) && epoch == core_epoch) begin
      core_step();
      if (++n > limit) begin
        fail($sformatf("%s: operation not finished in %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic push_tiles(int cb, int tiles);
    /*verilator no_inline_task*/
    int tag;
    tag = upd_enqueue(cb, 1'b0, tiles, 0);
    wait_upd_accepted(tag, 400, $sformatf("push on cb%0d", cb));
  endtask

  task automatic pop_tiles(int cb, int tiles);
    /*verilator no_inline_task*/
    int tag;
    tag = upd_enqueue(cb, 1'b1, tiles, 0);
    wait_upd_accepted(tag, 400, $sformatf("pop on cb%0d", cb));
  endtask

  task automatic write_tile(int cb, int tile, int style);
    /*verilator no_inline_task*/
    int tag;
    tag = noc_write_tile(cb, tile, style, 1'b0);
    wait_noc_accepted(tag, 2000, $sformatf("tile write cb%0d slot %0d", cb, tile));
  endtask

  task automatic read_tile(int cb, int tile);
    /*verilator no_inline_task*/
    int tag;
    tag = noc_read_tile(cb, tile);
    wait_noc_returned(tag, 2000, $sformatf("tile read cb%0d slot %0d", cb, tile));
  endtask

  function automatic bit bench_quiet();
    /*verilator no_inline_task*/
    if (noc_q.size() || noc_exp_q.size() || op_q.size() || upd_q.size() || row_q.size())
      return 1'b0;
    if (drain_q.size() || pop_q.size())
      return 1'b0;
    for (int s = 0; s < 2; s++)
      if (u_done[s] != u_acc[s] || u_rows[s] != 32 * u_acc[s])
        return 1'b0;
    for (int cb = 0; cb < 4; cb++)
      if (eng_fill_busy[cb])
        return 1'b0;
    return p_done == p_acc && p_rows == 32 * p_acc;
  endfunction

  task automatic wait_quiet(int limit, string what);
    /*verilator no_inline_task*/
    int n;
    int epoch;
    epoch = core_epoch;
    n = 0;
    while (!bench_quiet() && epoch == core_epoch) begin
      core_step();
      if (++n > limit) begin
        fail($sformatf("%s: traffic not finished in %0d cycles (A %0d/%0d rows %0d, B %0d/%0d rows %0d, pack %0d/%0d rows %0d, NoC queue %0d, reads due %0d)",
                       what, limit, u_done[0], u_acc[0], u_rows[0], u_done[1], u_acc[1], u_rows[1],
                       p_done, p_acc, p_rows, noc_q.size(), noc_exp_q.size()));
        return;
      end
    end
  endtask

  // Traffic engine
  function automatic bit slot_reusable(int cb, int slot);
    /*verilator no_inline_task*/
    int cls;
    int id;
    cls = noc_class(cb_fmt(cb));
    id = slot_image(cb_base(cb), cb_stride(cb), slot, tile_words(cls));
    return id >= 0 && img_cls[id] == cls && img_layout[id] == cb_layout(cb);
  endfunction

  function automatic int pending_unpack(int s, int cb);
    return u_sent_cb[s][cb] - u_done_cb[s][cb];
  endfunction

  function automatic int pack_credit(int cb);
    return cb_depth(cb) - occ[cb] - (p_sent_cb[cb] - p_done_cb[cb]);
  endfunction

  // Owner 2 lends a buffer to one operand at a time, owner 3 to both at once
  function automatic bit may_unpack(int s, int cb);
    if (eng_role[cb] != 1 || eng_avail[cb] == 0)
      return 1'b0;
    return eng_owner[cb] == s || eng_owner[cb] == 3 || (eng_owner[cb] == 2 && pending_unpack(1 - s, cb) == 0);
  endfunction

  function automatic int pick_unpack(int s);
    /*verilator no_inline_task*/
    int total;
    int pick;
    total = 0;
    for (int cb = 0; cb < 4; cb++)
      if (may_unpack(s, cb))
        total += eng_pref[cb];
    if (total == 0)
      return -1;
    pick = rand_range(0, total - 1);
    for (int cb = 0; cb < 4; cb++)
      if (may_unpack(s, cb)) begin
        if (pick < eng_pref[cb])
          return cb;
        pick -= eng_pref[cb];
      end
    return -1;
  endfunction

  function automatic int pick_pack();
    /*verilator no_inline_task*/
    int total;
    int pick;
    total = 0;
    for (int cb = 0; cb < 4; cb++)
      if (eng_role[cb] == 2 && pack_credit(cb) > 0)
        total += eng_pref[cb];
    if (total == 0)
      return -1;
    pick = rand_range(0, total - 1);
    for (int cb = 0; cb < 4; cb++)
      if (eng_role[cb] == 2 && pack_credit(cb) > 0) begin
        if (pick < eng_pref[cb])
          return cb;
        pick -= eng_pref[cb];
      end
    return -1;
  endfunction

  task automatic eng_sender(int epoch);
    /*verilator no_inline_task*/
    int s;
    int cb;
    bit sent;
    while (eng_alive && epoch == core_epoch) begin
      core_step();
      if (!eng_send || op_q.size() >= 2)
        continue;
      sent = 1'b0;
      for (int k = 0; k < 3 && !sent; k++) begin
        s = (eng_rr + k) % 3;
        if (eng_quota[s] == 0)
          continue;
        if (s < 2) begin
          if (u_sent[s] - u_done[s] >= eng_limit[s])
            continue;
          cb = pick_unpack(s);
          if (cb < 0) begin
            eng_unpack_starved[s]++;
            continue;
          end
          void'(op_enqueue(s, cb, chance(eng_transpose), 0));
          eng_avail[cb]--;
        end else begin
          if (p_sent - p_done >= eng_limit[2])
            continue;
          cb = pick_pack();
          if (cb < 0) begin
            eng_pack_starved++;
            continue;
          end
          void'(pack_enqueue(cb, eng_style, eng_pack_gap_max));
        end
        if (eng_quota[s] > 0)
          eng_quota[s]--;
        eng_rr = s + 1;
        sent = 1'b1;
      end
    end
  endtask

  task automatic eng_filler(int cb, int epoch);
    /*verilator no_inline_task*/
    int slot;
    int n;
    int tag;
    while (eng_alive && epoch == core_epoch) begin
      core_step();
      if (!eng_fill || eng_role[cb] != 1 || free_q[cb].size() == 0)
        continue;
      eng_fill_busy[cb] = 1'b1;
      slot = free_q[cb][0];
      if (!slot_reusable(cb, slot) || chance(eng_rewrite[cb])) begin
        while (noc_q.size() > NOC_SHARE && epoch == core_epoch)
          core_step();
        tag = noc_write_tile(cb, slot, eng_style, 1'b0);
        wait_noc_accepted(tag, 3000, $sformatf("refill cb%0d slot %0d", cb, slot));
        void'(free_q[cb].pop_front());
        n = 1;
      end else begin
        n = 0;
        while (free_q[cb].size() > 0 && n < 3 && slot_reusable(cb, free_q[cb][0])) begin
          void'(free_q[cb].pop_front());
          n++;
        end
      end
      if (epoch != core_epoch)
        break;
      tag = upd_enqueue(cb, 1'b0, n, 0);
      wait_upd_accepted(tag, 2000, $sformatf("push cb%0d", cb));
      if (epoch != core_epoch)
        break;
      eng_avail[cb] += n;
      eng_pushed[cb] += n;
      eng_fill_busy[cb] = 1'b0;
    end
    eng_fill_busy[cb] = 1'b0;
  endtask

  task automatic eng_drainer(int epoch);
    /*verilator no_inline_task*/
    drain_t d;
    while (eng_alive && epoch == core_epoch) begin
      core_step();
      if (drain_q.size() == 0 || noc_q.size() > NOC_SHARE)
        continue;
      d = drain_q.pop_front();
      if (eng_drain_every != 0 && eng_drain_count % eng_drain_every == 0)
        d.last_tag = noc_read_tile(d.cb, d.slot);
      else
        d.last_tag = 0;
      eng_drain_count++;
      pop_q.push_back(d);
    end
  endtask

  task automatic eng_popper(int epoch);
    /*verilator no_inline_task*/
    drain_t d;
    while (eng_alive && epoch == core_epoch) begin
      core_step();
      if (pop_q.size() == 0 || noc_ret_tag < pop_q[0].last_tag)
        continue;
      d = pop_q.pop_front();
      void'(upd_enqueue(d.cb, 1'b1, 1, 0));
    end
  endtask

  task automatic eng_start();
    /*verilator no_inline_task*/
    int epoch;
    epoch = core_epoch;
    eng_alive = 1'b1;
    eng_fill = 1'b1;
    fork
      begin
        rng_use(5);
        eng_sender(epoch);
      end
      begin
        rng_use(6);
        eng_filler(0, epoch);
      end
      begin
        rng_use(7);
        eng_filler(1, epoch);
      end
      begin
        rng_use(8);
        eng_filler(2, epoch);
      end
      begin
        rng_use(9);
        eng_filler(3, epoch);
      end
      begin
        rng_use(10);
        eng_drainer(epoch);
      end
      begin
        rng_use(11);
        eng_popper(epoch);
      end
    join_none
  endtask

  function automatic void eng_defaults();
    /*verilator no_inline_task*/
    for (int cb = 0; cb < 4; cb++) begin
      eng_role[cb] = 0;
      eng_owner[cb] = 0;
      eng_pref[cb] = 1;
      eng_rewrite[cb] = 0;
      eng_avail[cb] = 0;
      free_q[cb].delete();
    end
    eng_drain_every = 1;
    eng_drain_count = 0;
    for (int s = 0; s < 3; s++) begin
      eng_limit[s] = 2;
      eng_quota[s] = -1;
    end
    eng_style = 0;
    eng_transpose = 0;
    eng_pack_gap_max = 0;
    eng_send = 1'b0;
  endfunction

  // A freshly configured buffer becomes a source
  function automatic void eng_unpack_source(int cb, int owner, int pref, int rewrite);
    /*verilator no_inline_task*/
    free_q[cb].delete();
    for (int t = 0; t < cb_depth(cb); t++)
      free_q[cb].push_back(t);
    eng_avail[cb] = 0;
    eng_pushed[cb] = 0;
    eng_owner[cb] = owner;
    eng_pref[cb] = pref;
    eng_rewrite[cb] = rewrite;
    eng_role[cb] = 1;
  endfunction

  function automatic void eng_pack_dest(int cb, int pref);
    /*verilator no_inline_task*/
    eng_pref[cb] = pref;
    eng_role[cb] = 2;
  endfunction

  function automatic bit buffer_idle(int cb);
    /*verilator no_inline_task*/
    if (eng_fill_busy[cb])
      return 1'b0;
    if (pending_unpack(0, cb) || pending_unpack(1, cb) || p_sent_cb[cb] != p_done_cb[cb])
      return 1'b0;
    foreach (drain_q[i])
      if (drain_q[i].cb == cb)
        return 1'b0;
    foreach (pop_q[i])
      if (pop_q[i].cb == cb)
        return 1'b0;
    foreach (op_q[i])
      if (op_q[i].cb == cb)
        return 1'b0;
    foreach (upd_q[i])
      if (upd_q[i].cb == cb)
        return 1'b0;
    foreach (noc_q[i])
      if (noc_q[i].cb == cb)
        return 1'b0;
    return 1'b1;
  endfunction

  // Take a buffer out of the traffic and wait until nothing uses it
  task automatic eng_retire(int cb, int limit);
    /*verilator no_inline_task*/
    int n;
    eng_role[cb] = 0;
    n = 0;
    while (!buffer_idle(cb)) begin
      core_step();
      if (++n > limit) begin
        fail($sformatf("cb%0d still busy %0d cycles after it left the traffic", cb, limit));
        return;
      end
    end
    free_q[cb].delete();
    eng_avail[cb] = 0;
  endtask

  task automatic eng_halt();
    /*verilator no_inline_task*/
    eng_send = 1'b0;
    eng_fill = 1'b0;
    core_steps(2);
    eng_alive = 1'b0;
    core_steps(2);
  endtask

  task automatic eng_stop(int limit, string what);
    /*verilator no_inline_task*/
    eng_send = 1'b0;
    wait_quiet(limit, what);
    eng_fill = 1'b0;
    core_steps(2);
    eng_alive = 1'b0;
    core_steps(2);
  endtask

  // Run the engine on the set roles for a number of operations per stream
  task automatic eng_run(int ops_a, int ops_b, int ops_p, int limit, string what);
    /*verilator no_inline_task*/
    eng_quota[0] = ops_a;
    eng_quota[1] = ops_b;
    eng_quota[2] = ops_p;
    if (!eng_alive)
      eng_start();
    eng_send = 1'b1;
    begin
      int n;
      n = 0;
      while (eng_quota[0] > 0 || eng_quota[1] > 0 || eng_quota[2] > 0) begin
        core_step();
        if (++n > limit) begin
          fail($sformatf("%s: engine could not send its operations in %0d cycles (left A %0d B %0d pack %0d)",
                         what, limit, eng_quota[0], eng_quota[1], eng_quota[2]));
          break;
        end
      end
    end
    eng_stop(limit, what);
    note($sformatf("%s: A %0d tiles, B %0d tiles, pack %0d tiles", what, u_done[0], u_done[1], p_done));
  endtask

  // Start of every run
  task automatic start_reset();
    wait_ns(0.3);
    judge = 1'b1;
    both_reset(RESET_NS);
    core_steps(2);
  endtask

  // Tests
  // Common steps of the tests
  function automatic string layout_name(bit layout);
    if (layout)
      return "faces";
    return "row-major";
  endfunction

  task automatic unpack_and_wait(int s, int cb, bit transpose, string what);
    /*verilator no_inline_task*/
    int tag;
    tag = op_enqueue(s, cb, transpose, 0);
    wait_op(tag, 1500, what);
  endtask

  task automatic write_tile_read_last(int cb, int tile, int style);
    /*verilator no_inline_task*/
    int tag;
    // Row-major BF16 and FP8 words are groups of four beats, in any order
    if (!cb_layout(cb) && (cb_fmt(cb) == 0 || cb_fmt(cb) == 1))
      tag = noc_write_tile_reversed(cb, tile, style, 4);
    else
      tag = noc_write_tile(cb, tile, style, 1'b0);
    tag = noc_enqueue(1'b0, cb, tile, tile_beats(noc_class(cb_fmt(cb))) - 1, '0, 1'b0, 1'b0, 0, -1);
    wait_noc_returned(tag, 2000, $sformatf("read after write cb%0d slot %0d", cb, tile));
  endtask

  function automatic logic [255:0] rand_beat();
    /*verilator no_inline_task*/
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = rand32();
    return data;
  endfunction

  // Beats past the end of a tile write nothing and read zero
  task automatic beyond_tile(int cb, int tile);
    /*verilator no_inline_task*/
    int beats;
    int beat;
    int tag;
    beats = tile_beats(noc_class(cb_fmt(cb)));
    if (beats >= 64)
      return;
    beat = rand_range(beats, 63);
    void'(noc_enqueue(1'b1, cb, tile, beat, rand_beat(), 1'b0, 1'b0, 0, -1));
    void'(noc_enqueue(1'b1, cb, tile, 63, rand_beat(), 1'b0, 1'b0, 0, -1));
    void'(noc_enqueue(1'b0, cb, tile, beats, '0, 1'b0, 1'b0, 0, -1));
    beat = rand_range(beats, 63);
    tag = noc_enqueue(1'b0, cb, tile, beat, '0, 1'b0, 1'b0, 0, -1);
    wait_noc_returned(tag, 2000, $sformatf("beats past the tile on cb%0d", cb));
  endtask

  task automatic expect_all_states(string what);
    /*verilator no_inline_task*/
    for (int cb = 0; cb < 4; cb++)
      expect_state(cb, what);
  endtask

  task automatic ready_pattern(int drop_pct, int long_pct);
    /*verilator no_inline_task*/
    ready_drop_pct = drop_pct;
    ready_long_pct = long_pct;
    for (int port = 0; port < 4; port++)
      ready_mode[port] = (drop_pct > 0 || long_pct > 0) ? 1 : 0;
  endtask

  // Beats of a tile that hold row r, the scale beat included
  function automatic logic [63:0] row_beat_mask(int cls, bit layout, int r);
    /*verilator no_inline_task*/
    logic [63:0] beats;
    int i;
    beats = '0;
    for (int c = 0; c < 32; c++) begin
      i = element_index(r, c, layout);
      case (cls)
        CLS_BF16: beats[(2 * i) / 32] = 1'b1;
        CLS_MX4: beats[(i / 2) / 32] = 1'b1;
        default: beats[i / 32] = 1'b1;
      endcase
    end
    if (cls == CLS_MX8)
      beats[32] = 1'b1;
    if (cls == CLS_MX4)
      beats[16] = 1'b1;
    return beats;
  endfunction

  // Sustained workload
  localparam int WINDOW_CYCLES = 640;
  localparam int FAMILY_STEADY = 0;
  localparam int FAMILY_EVEN = 1;
  localparam int FAMILY_MIXED = 2;

  // Window seeds
  // Each family numbers its windows from its own base. A run seed other than 1 moves every window
  // seed by 1000 per step, so that a seed sweep sees new mixes while sign-off always sees these.
  int family_windows [3] = '{16, 4, 4};
  int family_seed_base [3] = '{1, 101, 201};
  string family_suffix [3] = '{"", "_even_stride", "_mixed"};
  string family_name [3] = '{"steady", "steady_even_stride", "mixed"};

  // Figures of every window, in the order run
  real win_unpack [$];
  real win_pack [$];
  int win_family [$];
  int win_index [$];
  int win_seed [$];
  realtime win_start [$];
  realtime win_end [$];
  string win_mix [$];

  function automatic int seed_for(int family, int index);
    return family_seed_base[family] + index + 1000 * (seed - 1);
  endfunction

  // Restart every random stream from the window's own seed
  function automatic void window_rng(int window_seed);
    rng_seed(64'(window_seed) * 64'd2862933555777941757 + 64'd3037000493);
  endfunction

  // Transposed share spread evenly from 0% in the first window to 100% in the last
  function automatic int window_transpose(int family, int index);
    int last;
    last = family_windows[family] - 1;
    return (last > 0) ? (100 * index + last / 2) / last : 50;
  endfunction

  function automatic string source_desc(int cb);
    /*verilator no_inline_task*/
    return $sformatf("cb%0d %s %s", cb, class_name(noc_class(cb_fmt(cb))), layout_name(cb_layout(cb)));
  endfunction

  function automatic string dest_desc(int cb);
    /*verilator no_inline_task*/
    return $sformatf("cb%0d %s %s stride %0d", cb, class_name(pack_class(cb_fmt(cb))), layout_name(cb_layout(cb)),
                     cb_stride(cb));
  endfunction

  function automatic string owner_name(int owner);
    case (owner)
      0: return "A";
      1: return "B";
      2: return "A or B";
      default: return "A and B";
    endcase
  endfunction

  function automatic void window_result(int family, int index, int window_seed, longint cycles, int unpack_rows,
                                        int pack_rows, realtime start_ns, realtime end_ns, string mix);
    /*verilator no_inline_task*/
    real unpack_cpt;
    real pack_cpt;
    if (unpack_rows == 0 || pack_rows == 0) begin
      fail($sformatf("%s %0d: a stream stood still in the window", family_name[family], index));
      return;
    end
    unpack_cpt = real'(cycles) / (real'(unpack_rows) / 32.0);
    pack_cpt = real'(cycles) / (real'(pack_rows) / 32.0);
    win_unpack.push_back(unpack_cpt);
    win_pack.push_back(pack_cpt);
    win_family.push_back(family);
    win_index.push_back(index);
    win_seed.push_back(window_seed);
    win_start.push_back(start_ns);
    win_end.push_back(end_ns);
    win_mix.push_back(mix);
    note($sformatf("%s %0d, seed %0d: unpack %0.3f, pack %0.3f cycles a tile", family_name[family], index,
                   window_seed, unpack_cpt, pack_cpt));
  endfunction

  // List a family's windows and print its worst, mean and best
  function automatic void family_figures(int family, output int worst_at);
    /*verilator no_inline_task*/
    real sum;
    real best;
    real pack_worst;
    int count;
    count = 0;
    sum = 0.0;
    best = 0.0;
    pack_worst = 0.0;
    worst_at = -1;
    note($sformatf("%s windows (window, seed, unpack, pack, mix):", family_name[family]));
    foreach (win_unpack[k]) begin
      if (win_family[k] != family)
        continue;
      $display("  %-20s %2d  %5d  %7.3f  %7.3f  %s", family_name[family], win_index[k], win_seed[k], win_unpack[k],
               win_pack[k], win_mix[k]);
      if (worst_at < 0 || win_unpack[k] > win_unpack[worst_at])
        worst_at = k;
      if (count == 0 || win_unpack[k] < best)
        best = win_unpack[k];
      if (win_pack[k] > pack_worst)
        pack_worst = win_pack[k];
      sum += win_unpack[k];
      count++;
    end
    if (count == 0)
      return;
    note($sformatf("%s: %0d windows, unpack worst %0.3f (window %0d, seed %0d), mean %0.3f, best %0.3f, pack worst %0.3f",
                   family_name[family], count, win_unpack[worst_at], win_index[worst_at], win_seed[worst_at],
                   sum / count, best, pack_worst));
    $display("FIGURE unpack_cycles_per_tile%s %0.3f", family_suffix[family], win_unpack[worst_at]);
    $display("FIGURE unpack_cycles_per_tile%s_mean %0.3f", family_suffix[family], sum / count);
    $display("FIGURE unpack_cycles_per_tile%s_best %0.3f", family_suffix[family], best);
    $display("FIGURE pack_cycles_per_tile%s %0.3f", family_suffix[family], pack_worst);
  endfunction

  task automatic test_workload();
    /*verilator no_inline_task*/
    int worst_at;
    watchdog_cycles = 200000;
    read_id();
    for (int k = 0; k < family_windows[FAMILY_MIXED]; k++)
      workload_mixed(k);
    for (int k = 0; k < family_windows[FAMILY_STEADY]; k++)
      workload_steady(FAMILY_STEADY, k, PACK_STRIDE_ODD);
    for (int k = 0; k < family_windows[FAMILY_EVEN]; k++)
      workload_steady(FAMILY_EVEN, k, PACK_STRIDE_EVEN);

    // Report each family by its worst window
    family_figures(FAMILY_MIXED, worst_at);
    family_figures(FAMILY_EVEN, worst_at);
    family_figures(FAMILY_STEADY, worst_at);

    // Power takes its activity window from the worst steady window, the traffic that sets the goal's figure
    $display("FIGURE pack_lanes %0d", pack_lanes);
    if (worst_at >= 0) begin
      $display("FIGURE steady_start_ns %0d", longint'(win_start[worst_at]));
      $display("FIGURE steady_end_ns %0d", longint'(win_end[worst_at]));
    end
  endtask

  // Mixed window: NoC-fed tiles on cb2, which turns from a source of A to one of B and then to a
  // pack destination beside the streams
  task automatic workload_mixed(int index);
    /*verilator no_inline_task*/
    string what;
    string mix;
    int window_seed;
    int fmt [3];
    bit layout [3];
    int second_fmt;
    bit second_layout;
    int pack_fmt;
    bit pack_layout;
    int rows0 [3];
    int done_a;
    int done_b;
    int done_pack;
    longint t0;
    longint t1;
    int a0;
    int b0;
    int p0;
    int a1;
    int b1;
    int p1;
    realtime start_ns;
    realtime end_ns;
    int pack_formats [4] = '{0, 1, 2, 4};
    window_seed = seed_for(FAMILY_MIXED, index);
    what = $sformatf("mixed %0d", index);
    window_rng(window_seed);
    eng_defaults();
    eng_transpose = window_transpose(FAMILY_MIXED, index);
    eng_style = rand_range(0, 1);
    eng_limit[0] = 6;
    eng_limit[1] = 6;
    eng_limit[2] = 3;

    // Draw the formats of every phase
    for (int cb = 0; cb < 3; cb++) begin
      fmt[cb] = rand_range(0, 4);
      layout[cb] = chance(50);
    end
    second_fmt = rand_range(0, 4);
    second_layout = chance(50);
    pack_fmt = pack_formats[rand_range(0, 3)];
    pack_layout = chance(50);

    // Set up the buffers with the streams already running
    note($sformatf("%s: seed %0d, buffers", what, window_seed));
    eng_start();
    eng_send = 1'b1;
    set_buffer(0, fmt[0], layout[0], 4, tile_words(noc_class(fmt[0])), 0);
    eng_unpack_source(0, 0, 1, 0);
    set_buffer(1, fmt[1], layout[1], 4, tile_words(noc_class(fmt[1])), 64);
    eng_unpack_source(1, 1, 1, 0);
    set_buffer(3, 4, 1'b0, 32, 10, 192);
    eng_pack_dest(3, 1);
    set_buffer(2, fmt[2], layout[2], 4, tile_words(noc_class(fmt[2])), 128);
    eng_unpack_source(2, 0, 1, 50);
    mix = $sformatf("transposed %0d%%; A %s, B %s, %s on A, then %s %s on B, then pack %s %s; pack %s",
                    eng_transpose, source_desc(0), source_desc(1), source_desc(2),
                    class_name(noc_class(second_fmt)), layout_name(second_layout),
                    class_name(pack_class(pack_fmt)), layout_name(pack_layout), dest_desc(3));
    note($sformatf("%s: %s", what, mix));
    rows0 = '{u_rows[0], u_rows[1], p_rows};
    done_a = u_done_cb[0][2];
    done_b = u_done_cb[1][2];
    done_pack = p_done_cb[2];

    fork
      begin
        // Measure once both own sources hold a whole set of tiles
        `WAIT_UNTIL(eng_pushed[0] >= 4 && eng_pushed[1] >= 4 && u_rows[0] >= rows0[0] + 64 &&
                    u_rows[1] >= rows0[1] + 64 && p_rows >= rows0[2] + 64, 3000, {what, " start"})
        t0 = cyc;
        start_ns = $realtime;
        a0 = u_rows[0];
        b0 = u_rows[1];
        p0 = p_rows;
        note($sformatf("%s: all three streams running, measuring", what));
        core_steps(WINDOW_CYCLES);
        t1 = cyc;
        end_ns = $realtime;
        a1 = u_rows[0];
        b1 = u_rows[1];
        p1 = p_rows;
        note($sformatf("%s: window closed, %0d A rows, %0d B rows, %0d pack rows", what, a1 - a0, b1 - b0, p1 - p0));
      end
      begin
        `WAIT_UNTIL(u_done_cb[0][2] >= done_a + 4, 3000, {what, " first cb2 phase"})
        note($sformatf("%s: cb2 turns to B", what));
        eng_retire(2, 3000);
        set_buffer(2, second_fmt, second_layout, 4, tile_words(noc_class(second_fmt)), 128);
        eng_unpack_source(2, 1, 1, 50);
        `WAIT_UNTIL(u_done_cb[1][2] >= done_b + 4, 3000, {what, " second cb2 phase"})
        note($sformatf("%s: cb2 becomes a pack destination", what));
        eng_retire(2, 3000);
        set_buffer(2, pack_fmt, pack_layout, 4, tile_words(pack_class(pack_fmt)), 128);
        eng_pack_dest(2, 1);
        `WAIT_UNTIL(p_done_cb[2] >= done_pack + 3, 3000, {what, " cb2 pack phase"})
      end
    join
    eng_stop(5000, what);

    // Buffers at rest
    expect_all_states({what, " end"});
    reg_expect(REG_STATUS, 32'h0, {what, " end"});
    window_result(FAMILY_MIXED, index, window_seed, t1 - t0, a1 + b1 - a0 - b0, p1 - p0, start_ns, end_ns, mix);
  endtask

  // Steady window: every source tile holds its credit before its operation is due, the pack
  // destination always has room, no buffer is configured inside the window and both readies stay high
  task automatic workload_steady(int family, int index, int pack_stride);
    /*verilator no_inline_task*/
    string what;
    string mix;
    int window_seed;
    int fmt [3];
    bit layout [3];
    int pref [3];
    int depth [3];
    int region_words [3] = '{128, 128, 128};
    int region_base [3] = '{0, 128, 256};
    int shared_owner;
    bit pack_layout;
    longint t0;
    longint t1;
    int rows0 [3];
    int rows1 [3];
    int starved0 [3];
    int writes0;
    int ready_low;
    int op_held;
    realtime start_ns;
    realtime end_ns;
    window_seed = seed_for(family, index);
    what = $sformatf("%s %0d", family_name[family], index);
    window_rng(window_seed);
    eng_defaults();
    eng_transpose = window_transpose(family, index);
    eng_style = rand_range(0, 1);
    eng_limit[0] = 6;
    eng_limit[1] = 6;
    eng_limit[2] = 4;

    // Pop packed tiles unread, because the NoC gets only the bank cycles that
    // the streams leave, which do not drain a tile every 32 cycles, and the
    // steady state needs room in the destination. The mixed windows and the
    // other runs read packed tiles back.
    eng_drain_every = 0;

    // Draw the sources: one for each operand and one shared, in 64-word regions
    for (int cb = 0; cb < 3; cb++) begin
      fmt[cb] = rand_range(0, 4);
      layout[cb] = chance(50);
      pref[cb] = rand_range(1, 3);
    end
    // Give every source eight tiles where its 128-word region holds them, and pack
    // the rest, since each operand can have four operations in flight and its
    // slots return only after their events
    for (int cb = 0; cb < 3; cb++) begin
      depth[cb] = region_words[cb] / tile_words(noc_class(fmt[cb]));
      if (depth[cb] > region_words[cb] / 16)
        depth[cb] = region_words[cb] / 16;
    end
    shared_owner = chance(50) ? 3 : 2;
    pack_layout = chance(50);

    // Set up the buffers
    note($sformatf("%s: seed %0d, buffers, pack stride %0d", what, window_seed, pack_stride));
    for (int cb = 0; cb < 3; cb++) begin
      set_buffer(cb, fmt[cb], layout[cb], depth[cb], tile_words(noc_class(fmt[cb])), region_base[cb]);
      eng_unpack_source(cb, (cb == 2) ? shared_owner : cb, pref[cb], 0);
    end
    set_buffer(3, 4, pack_layout, 128 / pack_stride, pack_stride, 384);
    eng_pack_dest(3, 1);
    mix = $sformatf("transposed %0d%%; A %s, B %s, %s for %s (weights %0d/%0d/%0d); pack %s", eng_transpose,
                    source_desc(0), source_desc(1), source_desc(2), owner_name(shared_owner), pref[0], pref[1],
                    pref[2], dest_desc(3));
    note($sformatf("%s: %s", what, mix));

    // Fill every source slot before the first operation, so that no tile waits for the NoC
    eng_start();
    `WAIT_UNTIL(eng_pushed[0] >= depth[0] && eng_pushed[1] >= depth[1] && eng_pushed[2] >= depth[2], 4000,
                {what, " fill"})

    // Start the streams and let them reach the rate. An operation issues
    // three tiles ahead of its output only once the stream has run for that
    // long, so the window opens after five tiles on each operand.
    rows0 = '{u_rows[0], u_rows[1], p_rows};
    eng_send = 1'b1;
    `WAIT_UNTIL(u_rows[0] >= rows0[0] + 160 && u_rows[1] >= rows0[1] + 160 && p_rows >= rows0[2] + 64, 1000,
                {what, " start"})

    // Measure the window
    t0 = cyc;
    start_ns = $realtime;
    rows0 = '{u_rows[0], u_rows[1], p_rows};
    starved0 = '{eng_unpack_starved[0], eng_unpack_starved[1], eng_pack_starved};
    writes0 = buffer_writes;
    ready_low = 0;
    op_held = 0;
    note($sformatf("%s: all three streams running, measuring", what));
    repeat (WINDOW_CYCLES) begin
      core_step();
      if (me_srca_ready !== 1'b1 || me_srcb_ready !== 1'b1)
        ready_low++;
      if (ptr_in_op_valid && ptr_in_op_ready !== 1'b1)
        op_held++;
    end
    t1 = cyc;
    end_ns = $realtime;
    rows1 = '{u_rows[0], u_rows[1], p_rows};
    note($sformatf("%s: window closed, %0d A rows, %0d B rows, %0d pack rows, operation port held %0d cycles",
                   what, rows1[0] - rows0[0], rows1[1] - rows0[1], rows1[2] - rows0[2], op_held));

    // A stream that waited for credit was not in the steady state
    if (eng_unpack_starved[0] != starved0[0] || eng_unpack_starved[1] != starved0[1] ||
        eng_pack_starved != starved0[2])
      fail($sformatf("%s: streams waited for credit in the window (A %0d, B %0d, pack %0d cycles)", what,
                     eng_unpack_starved[0] - starved0[0], eng_unpack_starved[1] - starved0[1],
                     eng_pack_starved - starved0[2]));
    if (buffer_writes != writes0)
      fail($sformatf("%s: %0d buffer register writes in the window", what, buffer_writes - writes0));
    if (ready_low != 0)
      fail($sformatf("%s: an operand ready was low in %0d cycles of the window", what, ready_low));

    // Hold the rate that the specification claims for every steady window: one
    // row per cycle on each operand, and at 4 lanes one pack row per cycle
    if (rows1[0] - rows0[0] != WINDOW_CYCLES || rows1[1] - rows0[1] != WINDOW_CYCLES)
      fail($sformatf("%s: the steady state lost rows (A %0d, B %0d of %0d)", what, rows1[0] - rows0[0],
                     rows1[1] - rows0[1], WINDOW_CYCLES));
    if (pack_lanes == 4 && rows1[2] - rows0[2] != WINDOW_CYCLES)
      fail($sformatf("%s: pack lost rows in the steady state (%0d of %0d)", what, rows1[2] - rows0[2], WINDOW_CYCLES));
    eng_stop(5000, what);
    expect_all_states({what, " end"});
    reg_expect(REG_STATUS, 32'h0, {what, " end"});
    window_result(family, index, window_seed, t1 - t0, rows1[0] + rows1[1] - rows0[0] - rows0[1],
                  rows1[2] - rows0[2], start_ns, end_ns, mix);
  endtask

  // Every format and layout both ways
  task automatic formats_round(int cb, int fmt, bit layout, int s, bit beyond);
    /*verilator no_inline_task*/
    int cls;
    int stride;
    int base;
    int tag;
    string what;
    cls = noc_class(fmt);
    stride = tile_words(cls) + rand_range(0, 3);
    base = 128 * cb + rand_range(0, 60);
    what = $sformatf("formats cb%0d format %0d (%s) %s", cb, fmt, class_name(cls), layout_name(layout));
    set_buffer(cb, fmt, layout, 2, stride, base);
    note(what);
    if (cls == CLS_MX4) begin
      write_tile(cb, 0, 1);
      write_tile_read_last(cb, 1, 1);
      if (beyond)
        beyond_tile(cb, 0);
      read_tile(cb, 0);
      read_tile(cb, 1);
      push_tiles(cb, 2);
      unpack_and_wait(s, cb, 1'b0, what);
      unpack_and_wait(1 - s, cb, 1'b1, what);
      push_tiles(cb, 2);
      unpack_and_wait(s, cb, 1'b1, what);
      unpack_and_wait(1 - s, cb, 1'b0, what);
    end else begin
      tag = pack_enqueue(cb, 1, 0);
      wait_op(tag, 1500, what);
      read_tile(cb, 0);
      unpack_and_wait(s, cb, 1'b0, what);
      write_tile_read_last(cb, 1, 1);
      if (beyond)
        beyond_tile(cb, 0);
      read_tile(cb, 1);
      push_tiles(cb, 1);
      unpack_and_wait(1 - s, cb, 1'b0, what);
      push_tiles(cb, 1);
      unpack_and_wait(s, cb, 1'b1, what);
      push_tiles(cb, 1);
      unpack_and_wait(1 - s, cb, 1'b1, what);
    end
  endtask

  // A pack into an MXFP4 buffer is read back through an MXFP8 setting
  task automatic formats_mx4_pack(int cb, int s);
    /*verilator no_inline_task*/
    int stride;
    int base;
    int tag;
    stride = 10 + rand_range(0, 1);
    base = 128 * cb + rand_range(0, 60);
    note($sformatf("formats cb%0d pack into format 3, read as format 4", cb));
    set_buffer(cb, 3, 1'b0, 2, stride, base);
    tag = pack_enqueue(cb, 1, 0);
    wait_op(tag, 1500, "pack into an MXFP4 buffer");
    set_buffer(cb, 4, 1'b0, 2, stride, base);
    read_tile(cb, 0);
    push_tiles(cb, 1);
    unpack_and_wait(s, cb, 1'b1, "unpack of a pack into an MXFP4 buffer");
  endtask

  task automatic formats_chain(int cb);
    /*verilator no_inline_task*/
    case (cb)
      0: begin
        formats_round(0, 0, 1'b0, 0, 1'b0);
        formats_round(0, 5, 1'b1, 1, 1'b0);
        formats_round(0, 3, 1'b0, 0, 1'b1);
        formats_round(0, 4, 1'b1, 1, 1'b1);
      end
      1: begin
        formats_round(1, 1, 1'b0, 1, 1'b1);
        formats_round(1, 2, 1'b1, 0, 1'b1);
        formats_round(1, 6, 1'b0, 1, 1'b0);
        formats_round(1, 3, 1'b1, 0, 1'b0);
      end
      2: begin
        formats_round(2, 0, 1'b1, 0, 1'b0);
        formats_round(2, 1, 1'b1, 1, 1'b0);
        formats_round(2, 7, 1'b1, 0, 1'b0);
        formats_round(2, 4, 1'b0, 1, 1'b0);
      end
      default: begin
        formats_round(3, 2, 1'b0, 0, 1'b1);
        formats_mx4_pack(3, 1);
        formats_round(3, 5, 1'b0, 1, 1'b0);
      end
    endcase
  endtask

  // Words written in part read back with zeros in the bytes that no beat carried
  task automatic formats_parts(int cb, int fmt, bit layout, int mode, int s);
    /*verilator no_inline_task*/
    int tag;
    string what;
    string kind;
    kind = (mode == 1) ? "first rows" : "random beats";
    what = $sformatf("formats cb%0d format %0d %s, words in part (%s)", cb, fmt, layout_name(layout), kind);
    set_buffer(cb, fmt, layout, 2, tile_words(noc_class(fmt)) + rand_range(0, 2), 128 * cb + rand_range(0, 60));
    note(what);
    tag = noc_write_tile_parts(cb, 0, 0, mode);
    wait_noc_accepted(tag, 2000, what);

    // Read the open word first in some rounds, else let the push close it
    if (mode == 0 && chance(50)) begin
      read_tile(cb, 0);
      push_tiles(cb, 1);
    end else begin
      push_tiles(cb, 1);
      read_tile(cb, 0);
    end
    unpack_and_wait(s, cb, chance(50), what);
  endtask

  task automatic test_formats();
    /*verilator no_inline_task*/
    read_id();
    fork
      begin
        rng_use(1);
        formats_chain(0);
      end
      begin
        rng_use(2);
        formats_chain(1);
      end
      begin
        rng_use(3);
        formats_chain(2);
      end
      begin
        rng_use(4);
        formats_chain(3);
      end
    join
    rng_use(0);
    wait_quiet(1000, "formats");

    // Words written in part, first directed and then random
    formats_parts(0, 0, 1'b0, 1, 0);
    formats_parts(1, 1, 1'b0, 1, 1);
    formats_parts(2, 3, 1'b0, 1, 0);
    for (int round = 0; round < 6; round++)
      formats_parts(round % 4, rand_range(0, 3), chance(50), 0, round % 2);
    wait_quiet(1000, "formats");
    expect_all_states("formats end");
    reg_expect(REG_STATUS, 32'h0, "formats end");
  endtask

  // Reads of each pack row 8 cycles after it was taken
  task automatic bound_prober();
    /*verilator no_inline_task*/
    row_evt_t ev;
    int i;
    int cls;
    logic [63:0] beats;
    while (bound_on || bound_q.size() > 0) begin
      core_step();
      while (bound_q.size() > 0) begin
        ev = bound_q.pop_front();
        i = ev.seq % RING;
        cls = pack_class(p_fmt[i]);
        beats = row_beat_mask(cls, p_layout[i], ev.row);
        for (int b = 0; b < 64; b++)
          if (beats[b])
            void'(noc_enqueue(1'b0, p_cb[i], p_slot[i], b, '0, 1'b0, 1'b1, ev.cycle + PACK_BOUND, ev.cycle));
      end
    end
  endtask

  task automatic test_pack_bound();
    /*verilator no_inline_task*/
    int tags [$];
    int tag;
    int seq0;
    read_id();
    set_buffer(0, 1, 1'b0, 2, 8, 0);
    set_buffer(1, 4, 1'b0, 2, 10, 32);
    set_buffer(2, 0, 1'b0, 2, 16, 64);
    set_buffer(3, 0, 1'b1, 4, 16, 128);

    // Both operands busy on cb3 while packs run
    eng_defaults();
    eng_transpose = 50;
    eng_quota[2] = 0;
    eng_unpack_source(3, 2, 1, 0);
    eng_start();
    eng_send = 1'b1;
    `WAIT_UNTIL(free_q[3].size() == 0 && !eng_fill_busy[3], 2000, "pack_bound source fill")

    note("pack_bound: rows with gaps, each read back 8 cycles after its transfer");
    bound_on = 1'b1;
    fork
      begin
        rng_use(12);
        bound_prober();
      end
    join_none
    seq0 = p_acc;
    for (int round = 0; round < 2; round++)
      for (int cb = 0; cb < 3; cb++)
        tags.push_back(pack_enqueue(cb, 1, 12));
    foreach (tags[k])
      wait_op(tags[k], 3000, "pack with gaps");
    bound_on = 1'b0;
    core_steps(PACK_BOUND + 2);
    `WAIT_UNTIL(bound_q.size() == 0 && noc_q.size() == 0 && noc_exp_q.size() == 0, 3000, "pack bound reads")
    eng_stop(3000, "pack_bound background");

    // Whole tiles after completion
    for (int k = 0; k < 6; k++)
      read_tile(p_cb[(seq0 + k) % RING], p_slot[(seq0 + k) % RING]);
    for (int cb = 0; cb < 3; cb++)
      pop_tiles(cb, 2);
    note($sformatf("pack_bound: %0d probe reads, %0d of them exactly %0d cycles after their row",
                   bound_reads, bound_exact, PACK_BOUND));
    if (bound_exact == 0)
      fail("pack_bound: no probe read was taken exactly at the bound");

    note("pack_bound: packs that stop part way leave every word old or new");
    pack_stops(2, 0, 1'b0, 64, '{1, 3, 9});
    pack_stops(1, 4, 1'b0, 32, '{2, 6});
    pack_stops(1, 4, 1'b0, 32, '{6});
    pack_stops(1, 4, 1'b1, 33, '{5});
    pack_stops(1, 4, 1'b1, 33, '{2});
    pack_stops(0, 2, 1'b1, 0, '{1, 6});
    core_steps(4);
    expect_all_states("pack_bound end");
  endtask

  // Beat of a pack image once rows 0 to rows-1 are in the bank. The word of
  // the last row holds zero for the rows still to come, and every later word
  // and scale word still holds the old tile.
  function automatic logic [255:0] stopped_beat(int id, int beat, int rows, logic [255:0] old);
    /*verilator no_inline_task*/
    logic [255:0] data;
    logic [255:0] mask;
    int per_word;
    int r;
    int c;
    per_word = (img_cls[id] == CLS_BF16) ? 2 : 4;
    img_noc_read(id, beat, cyc, data, mask);
    for (int k = 0; k < 32; k++) begin
      if (img_cls[id] == CLS_MX8 && beat == 32)
        r = k;
      else if (img_cls[id] == CLS_BF16)
        element_at((32 * beat + k) / 2, img_layout[id], r, c);
      else
        element_at(32 * beat + k, img_layout[id], r, c);
      if (r / per_word > (rows - 1) / per_word)
        data[8*k +: 8] = old[8*k +: 8];
    end
    return data;
  endfunction

  // Pack over a known tile, holding the rows back at each stop to read the slot
  task automatic pack_stops(int cb, int fmt, bit layout, int base, int stops[$]);
    /*verilator no_inline_task*/
    int cls;
    int beats;
    int tag;
    int seq;
    int rows0;
    int taken;
    int id;
    int reads[64];
    logic [255:0] old[64];
    logic [255:0] expected;
    logic [255:0] seen;
    row_req_t row;
    cls = pack_class(fmt);
    beats = tile_beats(cls);
    set_buffer(cb, fmt, layout, 1, tile_words(cls), base);
    tag = noc_write_tile(cb, 0, 1, 1'b0);
    for (int b = 0; b < beats; b++)
      old[b] = gen_beat(cls, layout, b);
    wait_noc_accepted(tag, 2000, "old tile under a pack");
    read_tile(cb, 0);

    rows0 = p_rows;
    seq = rows0 / 32;
    tag = op_enqueue(2, cb, 1'b0, 0);
    row.gap = 0;
    taken = 0;
    foreach (stops[n]) begin
      while (taken < stops[n]) begin
        row.data = gen_pack_row(1);
        row_q.push_back(row);
        taken++;
      end
      `WAIT_UNTIL(p_rows == rows0 + taken, 600, "rows before a stop")
      core_steps(PACK_BOUND + 4);
      id = p_img[seq % RING];
      for (int b = 0; b < beats; b++) begin
        reads[b] = noc_enqueue(1'b0, cb, 0, b, '0, 1'b0, 1'b1, 0, -1);
        keep_read[reads[b]] = 1'b1;
      end
      wait_noc_returned(reads[beats - 1], 2000, "reads at a pack stop");
      for (int b = 0; b < beats; b++) begin
        expected = stopped_beat(id, b, taken, old[b]);
        seen = kept_beat[reads[b]];
        if (seen !== expected) begin
          for (int k = 0; k < 32; k++)
            if (seen[8*k +: 8] !== expected[8*k +: 8]) begin
              fail($sformatf("pack_bound: %s cb%0d stopped after %0d rows, beat %0d byte %0d: expected %h, seen %h",
                             class_name(cls), cb, taken, b, k, expected[8*k +: 8], seen[8*k +: 8]));
              break;
            end
        end
        keep_read.delete(reads[b]);
        kept_beat.delete(reads[b]);
      end
    end

    while (taken < 32) begin
      row.data = gen_pack_row(1);
      row_q.push_back(row);
      taken++;
    end
    wait_op(tag, 600, "pack after its stops");
    read_tile(cb, 0);
    pop_tiles(cb, 1);
  endtask

  // Credit rules
  task automatic test_credits();
    /*verilator no_inline_task*/
    int tag;
    int utag;
    int tags_a [$];
    int tags_b [$];
    int first_tag;
    int taken;
    int rows_before;
    int blocked_before;
    int offsets [$];
    longint start;
    longint latency;
    int i;
    row_req_t row;
    read_id();
    set_buffer(0, 1, 1'b0, 4, 8, 0);
    set_buffer(1, 3, 1'b1, 4, 6, 64);
    set_buffer(2, 0, 1'b0, 2, 16, 128);
    set_buffer(3, 2, 1'b0, 2, 8, 192);

    // Empty buffer
    note("credits: unpack on an empty buffer waits");
    tag = op_enqueue(0, 2, 1'b0, 0);
    core_steps(60);
    if (u_rows[0] != 0 || u_done[0] != 0)
      fail("credits: an unpack ran on an empty buffer");
    reg_expect(REG_STATUS, 32'h0, "unpack waiting for a push");
    reg_expect(reg_state(2), state_word(0, 0, 0), "unpack waiting for a push");
    write_tile(2, 0, 1);
    push_tiles(2, 1);
    wait_op(tag, 400, "unpack released by a push");
    core_steps(4);
    expect_state(2, "after the released unpack");

    // Full buffer
    note("credits: pack into a full buffer waits");
    void'(pack_enqueue(3, 1, 0));
    tag = pack_enqueue(3, 1, 0);
    wait_op(tag, 600, "two packs");
    core_steps(4);
    expect_state(3, "full buffer");
    tag = pack_enqueue(3, 0, 0);
    core_steps(60);
    if (p_rows != 64)
      fail("credits: me_pack took rows while its buffer was full");
    reg_expect(REG_STATUS, 32'h0, "pack waiting for a pop");
    reg_expect(reg_state(3), state_word(2, 0, 0), "pack waiting for a pop");
    read_tile(3, 0);
    pop_tiles(3, 1);
    wait_op(tag, 600, "pack released by a pop");
    read_tile(3, 1);
    pop_tiles(3, 1);
    read_tile(3, 0);
    pop_tiles(3, 1);
    core_steps(4);
    expect_state(3, "after the released pack");

    // Depth 0
    note("credits: no pack issues at depth 0");
    set_buffer(2, 0, 1'b0, 0, 16, 128);
    cb_depth_changed[2] = 1'b1;
    row.data = gen_pack_row(1);
    row.gap = 0;
    row_q.push_back(row);
    tag = op_enqueue(2, 2, 1'b0, 0);
    core_steps(60);
    if (p_rows != 96)
      fail("credits: a pack ran on a buffer of depth 0");
    reg_expect(REG_STATUS, 32'h0, "pack on depth 0");

    // The rest of the rows follow the CONF write, so that its completion comes after cfg_ack
    reg_set(reg_conf(2), conf_word(0, 1'b0, 1, 16));
    wr_next[2] = next_slot(0, 1);
    for (int r = 1; r < 32; r++) begin
      row.data = gen_pack_row(1);
      row_q.push_back(row);
    end
    wait_op(tag, 600, "pack after the depth became 1");
    cb_depth_changed[2] = 1'b0;
    read_tile(2, 0);
    pop_tiles(2, 1);
    core_steps(4);
    expect_state(2, "depth 0 then 1");

    // Operations far ahead of their data
    note("credits: 24 unpacks ahead of their data");
    rows_before = u_rows[0];
    first_tag = op_tag_next;
    for (int k = 0; k < 12; k++) begin
      tags_a.push_back(op_enqueue(0, 0, chance(50), 0));
      tags_b.push_back(op_enqueue(1, 1, chance(50), 0));
    end
    core_steps(60);
    taken = op_acc_tag - first_tag + 1;
    note($sformatf("credits: the operation port took %0d of 24 operations before any data", taken));
    if (taken >= 24)
      note("credits: ptr_in_op_ready never fell");
    if (u_rows[0] != rows_before || u_rows[1] != 0)
      fail("credits: an unpack ran before its data");
    reg_expect(REG_STATUS, 32'h0, "unpacks waiting for data");
    reg_expect(reg_state(0), state_word(0, 0, 0), "unpacks waiting for data");
    blocked_before = upd_while_op_blocked;
    eng_defaults();
    eng_unpack_source(0, 0, 1, 25);
    eng_unpack_source(1, 1, 1, 25);
    eng_start();
    wait_op(tags_a[11], 5000, "queued unpacks on A");
    wait_op(tags_b[11], 5000, "queued unpacks on B");
    if (taken < 24 && upd_while_op_blocked == blocked_before)
      fail("credits: no pointer update was taken while the operation port was blocked");
    eng_retire(0, 2000);
    eng_retire(1, 2000);
    eng_halt();
    note($sformatf("credits: %0d updates taken while an operation waited at the port",
                   upd_while_op_blocked - blocked_before));

    // Updates in the cycle of an issue or a completion
    note("credits: updates against issue and completion on one buffer");
    if (occ[0] > 1)
      pop_tiles(0, occ[0] - 1);
    else if (occ[0] == 0)
      push_tiles(0, 1);
    core_steps(8);
    start = cyc + 3;
    tag = op_enqueue(0, 0, 1'b0, start);
    wait_op(tag, 600, "unpack latency");
    i = tag_seq[tag % 4096] % RING;
    latency = u_done_cyc[0][i] - u_acc_cyc[0][i];
    note($sformatf("credits: unpack completion seen %0d cycles after the operation", latency));
    offsets = '{-2, -1, 0, 1, 2, 3, 4, 6};
    for (int k = -4; k <= 1; k++)
      offsets.push_back(int'(latency) + k);
    foreach (offsets[k]) begin
      start = cyc + 4;
      tag = op_enqueue(0, 0, chance(50), start);
      utag = upd_enqueue(0, 1'b0, 1, start + offsets[k]);
      wait_op(tag, 600, $sformatf("unpack with a push %0d cycles after it", offsets[k]));
      wait_upd_accepted(utag, 200, "push in the sweep");
      core_steps(2);
    end
    core_steps(10);
    expect_state(0, "after the push sweep");

    tag = pack_enqueue(3, 0, 0);
    wait_op(tag, 600, "pack latency");
    i = tag_seq[tag % 4096] % RING;
    latency = p_done_cyc[i] - p_acc_cyc[i];
    read_tile(3, p_slot[i]);
    note($sformatf("credits: pack completion seen %0d cycles after the operation", latency));
    offsets = '{-2, 0, 1, 2, 4};
    for (int k = -3; k <= 1; k++)
      offsets.push_back(int'(latency) + k);
    foreach (offsets[k]) begin
      start = cyc + 4;
      tag = pack_enqueue_at(3, 0, 0, start);
      utag = upd_enqueue(3, 1'b1, 1, start + offsets[k]);
      wait_op(tag, 600, $sformatf("pack with a pop %0d cycles after it", offsets[k]));
      wait_upd_accepted(utag, 200, "pop in the sweep");
      i = tag_seq[tag % 4096] % RING;
      read_tile(3, p_slot[i]);
    end
    pop_tiles(3, 1);
    push_tiles(1, 0);
    pop_tiles(1, 0);
    core_steps(10);
    expect_all_states("credits sweeps end");

    note("credits: unpacks of both operands on one buffer finish in slot order");
    for (int variant = 0; variant < 3; variant++)
      slot_order(variant);
    expect_all_states("credits end");
    reg_expect(REG_STATUS, 32'h0, "credits end");
  endtask

  function automatic string event_name(int code);
    string kinds [4];
    kinds = '{"A", "B", "pack", "kind 3"};
    return $sformatf("%s cb%0d", kinds[code / 4], code % 4);
  endfunction

  function automatic string event_list(int codes [$]);
    /*verilator no_inline_task*/
    string text;
    text = "";
    foreach (codes[k])
      text = {text, (k > 0) ? ", " : "", event_name(codes[k])};
    return text;
  endfunction

  function automatic bit same_events(int seen [$], int expected [$]);
    /*verilator no_inline_task*/
    if (seen.size() != expected.size())
      return 1'b0;
    foreach (seen[k])
      if (seen[k] != expected[k])
        return 1'b0;
    return 1'b1;
  endfunction

  // A reads two cb1 tiles and then cb0 slot 0, B reads cb0 slot 1, and a pack waits
  // for cb0. B finishes long before A reaches slot 0, and the pack must still wait
  // for A. Variant 1 holds me_srca_ready low in A's cb0 tile, variant 2 transposes it.
  task automatic slot_order(int variant);
    /*verilator no_inline_task*/
    int tags [5];
    int expected [$];
    int seq_a;
    string what;
    row_req_t row;
    case (variant)
      0: what = "slot order, plain";
      1: what = "slot order, me_srca_ready low in A's cb0 tile";
      default: what = "slot order, A's cb0 tile transposed";
    endcase
    note($sformatf("credits: %s", what));
    eng_defaults();
    set_buffer(0, 0, 1'b0, 2, 16, 0);
    set_buffer(1, 0, 1'b0, 2, 16, 64);
    for (int t = 0; t < 2; t++) begin
      write_tile(0, t, 1);
      write_tile(1, t, 0);
    end
    push_tiles(0, 2);
    push_tiles(1, 2);

    // Operations in their order of acceptance
    event_log.delete();
    event_log_on = 1'b1;
    tags[0] = op_enqueue(0, 1, 1'b0, 0);
    tags[1] = op_enqueue(0, 1, 1'b0, 0);
    tags[2] = op_enqueue(0, 0, variant == 2, 0);
    tags[3] = op_enqueue(1, 0, 1'b0, 0);
    tags[4] = op_enqueue(2, 0, 1'b0, 0);
    expected = '{1, 1, 0, 4, 8};
    `WAIT_UNTIL(op_acc_tag >= tags[4], 200, $sformatf("%s: operations taken", what))

    // Expected rows come from the NoC tiles, taken before any pack row can reach slot 0
    seq_a = tag_seq[tags[2] % 4096];
    unpack_snapshot(0, seq_a);
    unpack_snapshot(1, tag_seq[tags[3] % 4096]);
    // A's completion may come about 8 rows before its last row, so half the tile is a safe bound
    guard_cb = 0;
    guard_stream = 0;
    guard_start = 32 * seq_a;
    guard_need = 16;
    row.gap = 0;
    for (int r = 0; r < 32; r++) begin
      row.data = gen_pack_row(1);
      row_q.push_back(row);
    end

    if (variant == 1) begin
      `WAIT_UNTIL(u_rows[0] >= 32 * seq_a + 8, 600, $sformatf("%s: A in its cb0 tile", what))
      ready_mode[0] = 2;
      core_steps(60);
      ready_mode[0] = 0;
    end
    foreach (tags[k])
      wait_op(tags[k], 1500, what);
    core_steps(8);
    event_log_on = 1'b0;
    guard_cb = -1;
    if (!same_events(event_log, expected))
      fail($sformatf("%s: completion events %s, expected %s", what, event_list(event_log), event_list(expected)));

    // The pack landed in slot 0 once A had read it
    read_tile(0, 0);
    pop_tiles(0, 1);
    core_steps(4);
    expect_state(0, what);
    expect_state(1, what);
  endtask

  // A waiting transposed unpack must read what the NoC wrote just before the push
  task automatic ordering_waiter(int s, int cb);
    /*verilator no_inline_task*/
    int tag;
    int last;
    int rows_before;
    for (int t = 0; t < 2; t++) begin
      write_tile(cb, t, 0);
      push_tiles(cb, 1);
      unpack_and_wait(s, cb, 1'b0, "ordering first pass");
    end
    for (int t = 0; t < 2; t++) begin
      rows_before = u_rows[s];
      tag = op_enqueue(s, cb, 1'b1, 0);
      core_steps(40);
      if (u_rows[s] != rows_before)
        fail($sformatf("ordering: transposed unpack on cb%0d ran before its push", cb));
      void'(noc_enqueue(1'b0, cb, t, 0, '0, 1'b0, 1'b0, 0, -1));
      void'(noc_enqueue(1'b0, cb, t, tile_beats(noc_class(cb_fmt(cb))) - 1, '0, 1'b0, 1'b0, 0, -1));
      last = noc_write_tile(cb, t, 0, 1'b1);
      wait_noc_accepted(last, 3000, "ordering tile write");
      `WAIT_UNTIL(upd_acc_tag >= linked_push_tag, 400, "ordering push")
      note($sformatf("ordering: cb%0d slot %0d last beat at %0d, push taken %0d cycles later",
                     cb, t, linked_beat_cycle, upd_acc_cycle - linked_beat_cycle));
      wait_op(tag, 1000, "ordering transposed unpack");
    end
  endtask

  task automatic test_ordering();
    /*verilator no_inline_task*/
    int gaps [2];
    read_id();
    set_buffer(0, 0, 1'b0, 2, 16, 0);
    set_buffer(1, 0, 1'b0, 4, 16, 64);
    set_buffer(2, 1, 1'b1, 2, 8, 160);
    set_buffer(3, 4, 1'b0, 8, 11, 192);
    eng_defaults();
    eng_limit[1] = 3;
    eng_limit[2] = 3;
    eng_unpack_source(1, 1, 1, 0);
    eng_pack_dest(3, 1);
    eng_start();
    eng_send = 1'b1;
    `WAIT_UNTIL(u_rows[1] >= 32 && p_rows >= 32, 2000, "ordering background")

    note("ordering: transposed BF16 on A waits while B and pack run");
    ordering_waiter(0, 0);

    note("ordering: transposed FP8 on B waits while A and pack run");
    eng_retire(1, 2000);
    reg_set(reg_conf(1), conf_word(0, 1'b0, 4, 16));
    eng_unpack_source(1, 0, 1, 0);
    `WAIT_UNTIL(u_done_cb[0][1] >= 1, 2000, "ordering background on A")
    ordering_waiter(1, 2);
    eng_retire(1, 2000);

    note("ordering: transposed FP8 and MXFP4 under pack traffic");
    set_buffer(1, 3, 1'b0, 4, 6, 64);
    set_buffer(2, 1, 1'b1, 4, 8, 160);
    eng_transpose = 100;
    eng_limit[0] = 3;
    eng_unpack_source(2, 0, 1, 50);
    eng_unpack_source(1, 1, 1, 50);
    eng_run(8, 8, 8, 5000, "ordering transposed reads");
    expect_all_states("ordering end");

    note("ordering: both operands take one buffer's tiles in acceptance order");
    wait_quiet(2000, "ordering before the shared buffer");
    for (int cb = 0; cb < 4; cb++) begin
      operands_share_buffer(cb);
      wait_quiet(2000, "ordering shared buffer");
    end
    expect_all_states("ordering shared buffer");

    note("ordering: transposed unpacks of both operands released together");
    for (int round = 0; round < 3; round++) begin
      transposed_burst(round);
      wait_quiet(2000, "ordering transposed burst");
    end
    expect_all_states("ordering transposed burst");

    note("ordering: a transposed tile needed later leaves the rotator to the other operand");
    transposed_gap(0, gaps[0]);
    wait_quiet(2000, "ordering transposed gap");
    transposed_gap(1, gaps[1]);
    wait_quiet(2000, "ordering transposed gap");
    expect_all_states("ordering transposed gap");
    note($sformatf("ordering: transposed gap %0d cycles on B behind A, %0d on A behind B", gaps[0], gaps[1]));
    $display("FIGURE transposed_gap_cycles %0d", gaps[0]);
  endtask

  // Operand s takes two plain tiles and then a transposed one, and the other operand a plain
  // tile and then a transposed one just after, while an MXFP8 pack runs. The other operand's
  // transposed tile is needed first, so it must not wait behind the rotation of the tile of s.
  task automatic transposed_gap(int s, output int gap);
    /*verilator no_inline_task*/
    int other;
    int tags [5];
    int rows0;
    int plain;
    int rotated;
    other = 1 - s;
    eng_defaults();
    set_buffer(0, 0, 1'b0, 4, 16, 0);
    set_buffer(1, 0, 1'b0, 4, 16, 64);
    set_buffer(3, 4, 1'b0, 4, 10, 192);
    for (int t = 0; t < 3; t++)
      write_tile(0, t, 0);
    for (int t = 0; t < 2; t++)
      write_tile(1, t, 0);
    push_tiles(0, 3);
    push_tiles(1, 2);

    // Pack under way first, then both operands
    rows0 = p_rows;
    for (int k = 0; k < 4; k++)
      void'(pack_enqueue(3, 0, 0));
    `WAIT_UNTIL(p_rows >= rows0 + 8, 400, "transposed gap: pack running")
    tags[0] = op_enqueue(s, 0, 1'b0, 0);
    tags[1] = op_enqueue(s, 0, 1'b0, 0);
    tags[2] = op_enqueue(s, 0, 1'b1, 0);
    tags[3] = op_enqueue(other, 1, 1'b0, 0);
    tags[4] = op_enqueue(other, 1, 1'b1, 0);
    foreach (tags[k])
      wait_op(tags[k], 1500, "transposed gap");

    plain = tag_seq[tags[3] % 4096] % RING;
    rotated = tag_seq[tags[4] % 4096] % RING;
    gap = int'(u_first_cyc[other][rotated] - u_last_cyc[other][plain]) - 1;
    note($sformatf("ordering: %s waited %0d cycles between its plain tile and its transposed one (pack rows %0d to %0d)",
                   src_name(other), gap, rows0, p_rows));
  endtask

  // Two whole tiles per operand, then one push each, so that four transposed
  // operations issue within a few cycles and wait for the rotation together
  task automatic transposed_burst(int round);
    /*verilator no_inline_task*/
    int tags[4];
    int cbs[2];
    cbs = '{0, 2};
    set_buffer(0, (round == 1) ? 3 : 0, 1'b0, 2, 16, 0);
    set_buffer(2, 1 + round % 2, round == 2, 2, 8, 160);
    for (int t = 0; t < 2; t++) begin
      write_tile(0, t, 1);
      write_tile(2, t, 1);
    end
    for (int k = 0; k < 4; k++)
      tags[k] = op_enqueue(k % 2, cbs[k % 2], 1'b1, 0);
    core_steps(20);
    void'(upd_enqueue(0, 1'b0, 2, 0));
    void'(upd_enqueue(2, 1'b0, 2, 0));
    for (int k = 0; k < 4; k++)
      wait_op(tags[k], 3000, $sformatf("transposed burst round %0d", round));
  endtask

  // Queue four operations of each operand on one buffer ahead of its data
  task automatic operands_share_buffer(int cb);
    /*verilator no_inline_task*/
    int tags[8];
    int kinds[8];
    kinds = '{0, 1, 1, 0, 0, 1, 1, 0};
    set_buffer(cb, 0, 1'b0, 8, 16, 0);
    for (int i = 0; i < 8; i++)
      tags[i] = op_enqueue(kinds[i], cb, 1'b0, 0);
    core_steps(20);
    for (int t = 0; t < 8; t++)
      write_tile(cb, t, 1);
    push_tiles(cb, 8);
    for (int i = 0; i < 8; i++)
      wait_op(tags[i], 3000, "shared buffer unpack");
  endtask

  // Ready drops on every outbound port
  task automatic test_stalls();
    /*verilator no_inline_task*/
    read_id();
    set_buffer(0, 0, 1'b0, 4, 16, 0);
    set_buffer(1, 2, 1'b1, 4, 8, 64);
    set_buffer(2, 3, 1'b0, 4, 6, 96);
    set_buffer(3, 4, 1'b1, 8, 11, 128);
    eng_defaults();
    eng_style = 1;
    eng_transpose = 40;
    eng_pack_gap_max = 3;
    eng_limit[0] = 3;
    eng_limit[1] = 3;
    eng_limit[2] = 3;
    eng_unpack_source(0, 0, 2, 30);
    eng_unpack_source(1, 1, 2, 30);
    eng_unpack_source(2, 2, 1, 30);
    eng_pack_dest(3, 1);
    ready_pattern(25, 4);
    note("stalls: random one-cycle and long ready drops");
    eng_run(12, 12, 10, 8000, "stalls");
    ready_pattern(0, 0);
    core_steps(4);
    expect_all_states("stalls end");

    // Hold the operand ready inputs low for long stretches while plain MXFP4 tiles
    // stream, so that a tile's scale word loads while every word buffer still
    // holds rows of the words before it
    eng_stop(5000, "stalls");
    eng_defaults();
    eng_limit[0] = 3;
    eng_limit[1] = 3;

    // Configure cb2 again before it becomes a source, because the first phase leaves its
    // pointers at any slot and the fill engine starts at slot 0
    set_buffer(2, 3, 1'b0, 4, 6, 96);
    eng_unpack_source(2, 2, 1, 30);
    ready_pattern(0, 12);
    note("stalls: long ready drops on plain MXFP4 tiles");
    eng_run(10, 10, 0, 12000, "stalls, MXFP4");
    ready_pattern(0, 0);
    core_steps(4);
    expect_all_states("stalls MXFP4 end");
  endtask

  // Background traffic for the reset tests
  task automatic noc_only_traffic(int epoch);
    /*verilator no_inline_task*/
    int tag;
    while (epoch == core_epoch) begin
      tag = noc_write_tile(0, 0, 0, 1'b0);
      wait_noc_accepted(tag, 2000, "NoC traffic in reset configuration");
      if (epoch != core_epoch)
        break;
      tag = noc_read_tile(0, 0);
      wait_noc_returned(tag, 2000, "NoC traffic in reset configuration");
    end
  endtask

  task automatic reset_traffic(bit full);
    /*verilator no_inline_task*/
    if (full) begin
      set_buffer(1, 1, 1'b1, 4, 8, 0);
      set_buffer(3, 4, 1'b0, 4, 11, 64);
      eng_defaults();
      eng_transpose = 50;
      eng_unpack_source(1, 2, 1, 40);
      eng_pack_dest(3, 1);
      eng_start();
      eng_send = 1'b1;
    end else begin
      fork
        begin
          rng_use(14);
          noc_only_traffic(core_epoch);
        end
      join_none
    end
  endtask

  function automatic real sub_cycle(int k);
    return real'((k * 37) % 97) / 97.0 * cfg_period_ns;
  endfunction

  // The kept tile is BF16 at word 256, depth 1
  task automatic keep_tile();
    /*verilator no_inline_task*/
    int id;
    set_buffer(0, 0, 1'b0, 1, 16, 256);
    write_tile(0, 0, 1);
    push_tiles(0, 1);
    core_steps(10);
    reg_expect(reg_state(0), state_word(1, 0, 0), "tile to keep");
    id = slot_image(256, 16, 0, 16);
    if (id < 0)
      bench_bug("kept tile not in the model");
    img_keep[id] = 1'b1;
  endtask

  task automatic check_kept_tile(string what);
    /*verilator no_inline_task*/
    set_buffer(0, 0, 1'b0, 1, 16, 256);
    push_tiles(0, 1);
    unpack_and_wait(0, 0, 1'b0, what);
    push_tiles(0, 1);
    unpack_and_wait(1, 0, 1'b1, what);
  endtask

  task automatic test_reset_core();
    int sweep;
    bit full;
    bit is_write;
    bit done;
    bit acked_first;
    string kind;
    string load;
    logic [7:0] addr;
    logic [7:0] other;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] prior;
    int uop;
    int utag;
    int rtag;
    int ptag;
    int i;
    row_req_t row;
    read_id();
    keep_tile();
    sweep = cfg_max_total + 1;
    note($sformatf("reset_core: register access takes %0d ck_cfg cycles to cfg_ack and %0d in all, sweeping %0d offsets",
                   cfg_max_edges, cfg_max_total, sweep + 1));

    // rst_core_n at each ck_cfg cycle of an access, in traffic
    for (int k = 0; k <= sweep; k++) begin
      full = (k % 3 == 0);
      is_write = (k % 2 == 0);
      reset_traffic(full);
      core_steps(full ? 160 : 40);
      addr = is_write ? reg_base(2) : ((k % 4 == 1) ? REG_ID : reg_conf(1));
      prior = mirror_value(addr);
      value = 32'(rand_range(1, 511));
      kind = is_write ? "write" : "read";
      load = full ? "full" : "NoC";
      note($sformatf("reset_core: %s of 0x%02h cut at ck_cfg cycle %0d, %s traffic", kind, addr, k, load));
      fork
        begin
          rng_use(0);
          cfg_access(is_write, addr, value, rdata, done);
        end
        begin
          rng_use(13);
          wait_cfg_req();
          wait_ns(real'(k) * cfg_period_ns + sub_cycle(k));
          core_reset_fall();
          wait_ns(RESET_NS);
          core_reset_rise();
          if (cfg_waiting_ack)
            check_cfg_ack_bound("request held through rst_core_n");
        end
      join
      rng_use(0);
      if (!done)
        fail("reset_core: the register access never finished");
      acked_first = t_cfg_ack_seen < t_core_fall;
      if (is_write) begin
        reg_expect(addr, acked_first ? 32'h0 : (value & 32'h1FF),
                   acked_first ? "write acknowledged before rst_core_n" : "write performed after rst_core_n");
      end else if (acked_first) begin
        if (rdata !== prior)
          fail($sformatf("reset_core: read of 0x%02h before the reset gave %h, expected %h", addr, rdata, prior));
      end else begin
        if (rdata !== mirror_value(addr))
          fail($sformatf("reset_core: read of 0x%02h after the reset gave %h, expected %h", addr, rdata, mirror_value(addr)));
      end
      case (k % 4)
        0: other = reg_conf(1);
        1: other = reg_state(3);
        2: other = REG_STATUS;
        default: other = reg_base(3);
      endcase
      reg_expect(other, 32'h0, "reset value after rst_core_n");
    end
    reg_expect(8'h0C, 32'h0, "unlisted address after rst_core_n");
    reg_expect(8'h2C, 32'h0, "unlisted address after rst_core_n");

    // An access on every port from the first cycle after the reset
    note("reset_core: accesses on every port from the first cycle after release");
    reset_traffic(1'b1);
    core_steps(120);
    core_reset_fall();
    uop = op_enqueue(0, 0, 1'b0, 0);
    utag = upd_enqueue(2, 1'b0, 1, 0);
    void'(noc_enqueue(1'b1, 1, 0, 0, rand_beat(), 1'b1, 1'b0, 0, -1));
    rtag = noc_enqueue(1'b0, 1, 0, 0, '0, 1'b0, 1'b0, 0, -1);
    row.data = gen_pack_row(0);
    row.gap = 0;
    row_q.push_back(row);
    wait_ns(RESET_NS);
    core_reset_rise();
    core_steps(18);
    if (op_acc_tag < uop || upd_acc_tag < utag || noc_acc_tag < rtag)
      fail("reset_core: a request held from the first cycle was not taken after release");
    wait_noc_returned(rtag, 100, "read held from the first cycle");
    reg_expect(reg_state(2), state_word(1, 0, 0), "push held from the first cycle");
    if (p_rows != 0)
      fail("reset_core: me_pack took a row with no pack operation");

    // The unpack queued before any setting reads the kept tile
    set_buffer(0, 0, 1'b0, 1, 16, 256);
    i = tag_seq[uop % 4096] % RING;
    u_fmt[0][i] = 0;
    u_layout[0][i] = 1'b0;
    u_base[0][i] = 256;
    u_stride[0][i] = 16;
    u_slot[0][i] = 0;
    push_tiles(0, 1);
    wait_op(uop, 600, "unpack of the tile kept through the core resets");
    push_tiles(0, 1);
    unpack_and_wait(1, 0, 1'b1, "transposed unpack of the kept tile");

    // The row held since release goes to a pack
    set_buffer(3, 0, 1'b0, 1, 16, 100);
    for (int r = 1; r < 32; r++) begin
      row.data = gen_pack_row(0);
      row_q.push_back(row);
    end
    ptag = op_enqueue(2, 3, 1'b0, 0);
    wait_op(ptag, 600, "pack of the row held since release");
    read_tile(3, 0);
    pop_tiles(3, 1);
    core_steps(4);
    expect_state(0, "reset_core end");
    expect_state(3, "reset_core end");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] seen;
    bit done;
    int sweep;
    read_id();
    set_buffer(0, 0, 1'b0, 4, 16, 0);
    set_buffer(1, 3, 1'b1, 4, 6, 64);
    set_buffer(3, 1, 1'b0, 4, 8, 128);
    eng_defaults();
    eng_transpose = 30;
    eng_unpack_source(0, 0, 1, 20);
    eng_unpack_source(1, 1, 1, 20);
    eng_pack_dest(3, 1);
    eng_start();
    eng_send = 1'b1;
    known = 32'h0;
    sweep = cfg_max_total + 1;
    note($sformatf("reset_cfg: sweeping %0d offsets of a write and of a read", sweep + 1));
    for (int k = 0; k <= sweep; k++) begin
      for (int w = 0; w < 2; w++) begin
        value = 32'(rand_range(1, 511));
        if (value == known)
          value = value ^ 32'h1;
        fork
          begin
            rng_use(0);
            cfg_access(w == 0, reg_base(2), value, rdata, done);
          end
          begin
            rng_use(13);
            wait_cfg_req();
            wait_ns(real'(k) * cfg_period_ns + sub_cycle(k + w));
            cfg_reset_fall();
            wait_ns(RESET_NS);
            cfg_reset_rise();
          end
        join
        rng_use(0);
        fork
          begin
            rng_use(15);
            check_cfg_ack_bound("access right after rst_cfg_n");
          end
        join_none
        if (w == 0) begin
          reg_read(reg_base(2), seen);
          if (done && seen !== value)
            fail($sformatf("reset_cfg: acknowledged write of %h cut at cycle %0d, reads %h", value, k, seen));
          if (!done && seen !== value && seen !== known)
            fail($sformatf("reset_cfg: write of %h cut at cycle %0d left %h (was %h)", value, k, seen, known));
          known = seen;
          mir_base[2] = seen;
        end else begin
          if (done && rdata !== known)
            fail($sformatf("reset_cfg: read cut at cycle %0d gave %h, expected %h", k, rdata, known));
          value = 32'(rand_range(1, 511));
          reg_set(reg_base(2), value);
          known = value;
        end
      end
    end
    eng_stop(4000, "reset_cfg traffic");
    reg_expect(reg_base(2), known, "reset_cfg end");
    expect_all_states("reset_cfg end");
  endtask

  // Both resets in one of three orders, then normal work
  task automatic both_reset_order(int order);
    real gap_ns;
    gap_ns = 10.0 + real'(rand_range(0, 200)) / 10.0;
    case (order)
      0: begin
        core_reset_fall();
        cfg_reset_fall();
        wait_ns(RESET_NS);
        core_reset_rise();
        cfg_reset_rise();
      end
      1: begin
        core_reset_fall();
        wait_ns(gap_ns);
        cfg_reset_fall();
        wait_ns(RESET_NS - gap_ns);
        core_reset_rise();
        wait_ns(gap_ns);
        cfg_reset_rise();
      end
      default: begin
        cfg_reset_fall();
        wait_ns(gap_ns);
        core_reset_fall();
        wait_ns(RESET_NS - gap_ns);
        cfg_reset_rise();
        wait_ns(gap_ns);
        core_reset_rise();
      end
    endcase
  endtask

  task automatic test_reset_both();
    logic [31:0] rdata;
    bit done;
    string names [3];
    names = '{"together", "rst_core_n first", "rst_cfg_n first"};
    read_id();
    keep_tile();
    for (int round = 0; round < 4; round++) begin
      int order;
      order = round % 3;
      reset_traffic(1'b1);
      core_steps(150);
      note($sformatf("reset_both: %s, during traffic and a register write", names[order]));
      fork
        begin
          rng_use(0);
          cfg_access(1'b1, reg_base(2), 32'(rand_range(1, 511)), rdata, done);
        end
        begin
          rng_use(13);
          wait_cfg_req();
          wait_ns(real'(rand_range(0, 80)) / 10.0 * cfg_period_ns / 8.0);
          both_reset_order(order);
        end
      join
      rng_use(0);
      fork
        begin
          rng_use(15);
          check_cfg_ack_bound("access right after both resets");
        end
      join_none
      reg_expect(reg_base(2), 32'h0, "register after both resets");
      reg_expect(reg_conf(1), 32'h0, "register after both resets");
      reset_traffic(1'b1);
      eng_run(3, 3, 3, 3000, "work after both resets");
    end
    check_kept_tile("tile kept through both resets");
    expect_state(0, "reset_both end");
  endtask

  // Register port
  task automatic test_regs();
    /*verilator no_inline_task*/
    logic [31:0] value;
    row_req_t row;
    int tag;
    int tags [$];
    logic [7:0] unlisted [6];
    unlisted = '{8'h08, 8'h1C, 8'h4C, 8'h50, 8'h80, 8'hFC};
    note("regs: reset values");
    read_id();
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    for (int cb = 0; cb < 4; cb++) begin
      reg_expect(reg_base(cb), 32'h0, "BASE reset value");
      reg_expect(reg_conf(cb), 32'h0, "CONF reset value");
      reg_expect(reg_state(cb), 32'h0, "STATE reset value");
    end

    note("regs: unlisted addresses and read-only registers");
    foreach (unlisted[k])
      reg_set(unlisted[k], rand32() | 32'h1);
    reg_set(REG_ID, 32'hFFFF_FFFF);
    reg_set(REG_STATUS, 32'hFFFF_FFFF);
    reg_set(reg_state(1), 32'hFFFF_FFFF);
    foreach (unlisted[k])
      reg_expect(unlisted[k] | 8'(k % 4), 32'h0, "unlisted address");
    reg_expect(REG_ID | 8'h3, ID_FIXED | 32'(pack_lanes), "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_expect(reg_state(1), 32'h0, "STATE after a write");

    note("regs: every field of every buffer");
    for (int cb = 0; cb < 4; cb++) begin
      value = (cb % 2 == 0) ? 32'hFFFF_FFFF : rand32();
      reg_set(reg_base(cb) | 8'(cb), value);
      reg_expect(reg_base(cb), value & reg_mask(reg_base(cb)), "BASE read back");
      value = (cb % 2 == 1) ? 32'hFFFF_FFFF : rand32();
      reg_set(reg_conf(cb) | 8'(3 - cb), value);
      reg_expect(reg_conf(cb), value & reg_mask(reg_conf(cb)), "CONF read back");
    end

    note("regs: a CONF write clears occupancy and slots");
    set_buffer(1, 1, 1'b0, 4, 8, 0);
    write_tile(1, 0, 0);
    write_tile(1, 1, 0);
    push_tiles(1, 2);
    unpack_and_wait(1, 1, 1'b0, "unpack before the CONF write");
    core_steps(4);
    expect_state(1, "before the CONF write");
    reg_set(reg_conf(1), conf_word(1, 1'b0, 4, 8));
    reg_expect(reg_state(1), 32'h0, "STATE after a CONF write");

    note("regs: a BASE write during traffic moves later operations only");
    set_buffer(0, 0, 1'b0, 4, 16, 64);
    set_buffer(3, 4, 1'b0, 2, 11, 300);
    write_tile(0, 0, 0);
    write_tile(0, 1, 0);
    push_tiles(0, 2);
    tags.push_back(op_enqueue(0, 0, 1'b0, 0));
    tags.push_back(op_enqueue(0, 0, 1'b1, 0));
    tags.push_back(pack_enqueue(3, 0, 0));
    `WAIT_UNTIL(u_rows[0] >= 8, 400, "first unpack under way")
    reg_set(reg_base(0), 32'd160);
    write_tile(0, 2, 0);
    write_tile(0, 3, 0);
    push_tiles(0, 2);
    tags.push_back(op_enqueue(0, 0, 1'b1, 0));
    tags.push_back(op_enqueue(1, 0, 1'b0, 0));
    foreach (tags[k])
      wait_op(tags[k], 1500, "operations around a BASE write");
    read_tile(3, 0);
    pop_tiles(3, 1);
    core_steps(4);
    expect_state(0, "after the BASE write");
    reg_expect(reg_base(0), 32'd160, "BASE after traffic");

    note("regs: busy bits");
    tag = op_enqueue(2, 3, 1'b0, 0);
    core_steps(20);
    reg_expect(REG_STATUS, 32'h4, "STATUS with a pack waiting for rows");
    for (int r = 0; r < 32; r++) begin
      row.data = gen_pack_row(0);
      row.gap = 0;
      row_q.push_back(row);
    end
    wait_op(tag, 600, "pack after the STATUS read");
    read_tile(3, 1);
    pop_tiles(3, 1);
    write_tile(0, rd_next[0], 0);
    push_tiles(0, 1);
    ready_mode[0] = 2;
    tag = op_enqueue(0, 0, 1'b0, 0);
    core_steps(30);
    reg_expect(REG_STATUS, 32'h1, "STATUS with an unpack held by me_srca_ready");
    ready_mode[0] = 0;
    wait_op(tag, 600, "unpack after the STATUS read");

    note("regs: occupancy wraps at 64");
    set_buffer(2, 0, 1'b0, 4, 16, 400);
    push_tiles(2, 32);
    push_tiles(2, 31);
    core_steps(8);
    expect_state(2, "occupancy 63");
    push_tiles(2, 2);
    core_steps(8);
    expect_state(2, "occupancy past 63");
    pop_tiles(2, 3);
    core_steps(8);
    expect_state(2, "occupancy below 0");
    reg_set(reg_conf(2), conf_word(0, 1'b0, 4, 16));
    reg_expect(reg_state(2), 32'h0, "STATE after a CONF write");
    reg_expect(REG_STATUS, 32'h0, "regs end");
  endtask

  // A push that waits for its NoC beats while writes of its buffer's CBn_CONF land
  // The reads, held back by noc_out_ready, keep the write beat queued behind them, so the push
  // accepted after the beat waits. The push was accepted before every write, so any number of
  // writes removes it and the buffer reads back empty.
  task automatic conf_count_hold(string what);
    /*verilator no_inline_task*/
    int tag;
    logic [31:0] state;
    set_buffer(1, 1, 1'b0, 4, 8, 64);
    write_tile(0, 0, 0);

    // Hold the read data and queue the reads, the write beat and the push
    ready_mode[2] = 2;
    for (int k = 0; k < 5; k++)
      void'(noc_enqueue(1'b0, 0, 0, k, '0, 1'b0, 1'b0, 0, -1));
    tag = noc_enqueue(1'b1, 1, 0, 0, rand_beat(), 1'b1, 1'b0, 0, -1);
    wait_noc_accepted(tag, 200, what);
    void'(upd_enqueue(1, 1'b0, 1, 0));
    wait_upd_accepted(upd_tag_next - 1, 200, what);

    // Check that the push still waits, else the case tests nothing
    core_steps(40);
    reg_read(reg_state(1), state);
    if (state[5:0] != 6'd0)
      fail($sformatf("%s: the push was applied before the writes (CB1_STATE %h), so the case cannot run", what, state));
  endtask

  task automatic conf_count_case(int writes);
    /*verilator no_inline_task*/
    string what;
    what = $sformatf("conf count, %0d writes", writes);
    conf_count_hold(what);

    // Clear the buffer with the same setting, then let the beat through
    for (int k = 0; k < writes; k++)
      reg_set(reg_conf(1), mir_conf[1]);
    note($sformatf("%s: push held for %0d cycles", what, cyc - upd_acc_cycle));
    ready_mode[2] = 0;
    wait_quiet(2000, what);
    core_steps(8);
    expect_state(1, what);
  endtask

  // A pop of cb2 queued behind the held push of cb1 waits with it, so four writes of CB2_CONF
  // must remove it as they would remove the push
  task automatic conf_count_pop_case();
    /*verilator no_inline_task*/
    string what;
    logic [31:0] state;
    what = "conf count, pop behind the held push, 4 writes";
    set_buffer(2, 0, 1'b0, 4, 16, 128);
    push_tiles(2, 2);
    conf_count_hold(what);
    pop_tiles(2, 1);

    // Check that the pop waits too
    core_steps(40);
    reg_read(reg_state(2), state);
    if (state[5:0] != 6'd2)
      fail($sformatf("%s: the pop did not wait behind the push (CB2_STATE %h), so the case cannot run", what, state));

    for (int k = 0; k < 4; k++)
      reg_set(reg_conf(2), mir_conf[2]);
    note($sformatf("%s: pop held for %0d cycles", what, cyc - upd_acc_cycle));
    ready_mode[2] = 0;
    wait_quiet(2000, what);
    core_steps(8);
    expect_state(1, what);
    expect_state(2, what);
  endtask

  // A push that leaves the update queue in the cycle of its buffer's CBn_CONF clear
  // Push U of cb0 waits for its write beat behind reads of cb1, and noc_out_ready rises k cycles
  // after the ck_cfg edge that starts a write of CB0_CONF. Over the sweep U leaves the queue
  // before, in and after the cycle of the clear. U was taken before cfg_req rose, so the clear
  // removes it at every point, and push V, taken after cfg_ack, must count. At seeds 1 to 5 the
  // window puts U from 6 cycles before the clear to 5 after it.
  localparam int LEAVE_FIRST = 10;
  localparam int LEAVE_POINTS = 12;

  task automatic conf_count_leave_point(int k, output int offset);
    /*verilator no_inline_task*/
    string what;
    int tag;
    longint leave_before;
    logic [31:0] state;
    what = $sformatf("conf count, push leaving at the clear, release %0d", k);

    // Start from an empty cb0, so that a point does not inherit the fault of the one before
    reg_set(reg_conf(0), mir_conf[0]);

    // Hold the write beat and U behind the reads
    ready_mode[2] = 2;
    for (int b = 0; b < 5; b++)
      void'(noc_enqueue(1'b0, 1, 1, b, '0, 1'b0, 1'b0, 0, -1));
    tag = noc_enqueue(1'b1, 0, 0, 0, rand_beat(), 1'b1, 1'b0, 0, -1);
    wait_noc_accepted(tag, 200, what);
    tag = upd_enqueue(0, 1'b0, 1, 0);
    wait_upd_accepted(tag, 200, what);
    leave_before = probe_leave_count[0];

    // Check that U still waits
    core_steps(40);
    reg_read(reg_state(0), state);
    if (state[5:0] != 6'd0)
      fail($sformatf("%s: the push was applied before the write (CB0_STATE %h), so the point tests nothing", what, state));

    // Write CB0_CONF with its own value and release the read data
    cfg_edge();
    fork
      begin
        rng_use(0);
        reg_set(reg_conf(0), mir_conf[0]);
      end
      begin
        rng_use(13);
        core_steps(k);
        ready_mode[2] = 0;
      end
    join
    rng_use(0);
    wait_quiet(2000, what);
    core_steps(20);
    offset = int'(probe_leave_count[0] - probe_clear_count[0]);
    if (probe_built && probe_leave_count[0] == leave_before)
      bench_bug($sformatf("%s: the probe saw no update of cb0 leave the queue", what));

    // V counts whatever U did
    push_tiles(0, 1);
    core_steps(8);
    expect_state(0, {what, ", push V after the write"});
    if (probe_built && offset < 0)
      note($sformatf("%s: U left the queue %0d cycles before the clear (probe)", what, -offset));
    else if (probe_built && offset == 0)
      note($sformatf("%s: U left the queue in the cycle of the clear (probe)", what));
    else if (probe_built)
      note($sformatf("%s: U left the queue %0d cycles after the clear (probe)", what, offset));
  endtask

  task automatic conf_count_leave_case();
    /*verilator no_inline_task*/
    int offset;
    int early;
    int exact;
    int late;
    int failed;
    int errors_before;
    error_limit = MAX_ERRORS + 2 * LEAVE_POINTS;
    write_tile(1, 1, 0);
    early = 0;
    exact = 0;
    late = 0;
    failed = 0;
    for (int k = LEAVE_FIRST; k < LEAVE_FIRST + LEAVE_POINTS; k++) begin
      errors_before = errors;
      conf_count_leave_point(k, offset);
      if (errors != errors_before)
        failed++;
      if (offset < 0)
        early++;
      else if (offset == 0)
        exact++;
      else
        late++;
    end
    note($sformatf("conf count, push leaving at the clear: %0d points, %0d failed", LEAVE_POINTS, failed));
    if (probe_built)
      note($sformatf("conf count, push leaving at the clear: U left before the clear at %0d points, in its cycle at %0d, after it at %0d (probe)",
                     early, exact, late));
    else
      note("conf count, push leaving at the clear: no update probe built in, so the points are not placed against the clear");
  endtask

  task automatic test_conf_count();
    /*verilator no_inline_task*/
    read_id();
    set_buffer(0, 0, 1'b0, 2, 16, 0);
    conf_count_case(0);
    conf_count_case(3);
    conf_count_case(4);
    conf_count_case(5);
    conf_count_case(8);
    conf_count_pop_case();
    conf_count_leave_case();
    expect_all_states("conf count end");
  endtask

  // Release rst_core_n the given number of cycles late, which moves the frames against ck_cfg
  task automatic core_restart(int late);
    /*verilator no_inline_task*/
    cfg_edge();
    core_reset_fall();
    wait_ns(RESET_NS + real'(late) * period_ns);
    core_reset_rise();
    core_steps(20);
  endtask

  // A CBn_CONF write that releases a waiting pack
  localparam int CLEAR_POINTS = 16;
  longint clear_edge_cycle;

  // A pack waits on cb0 at depth 0 until a write of CB0_CONF gives the buffer depth 2, so it issues
  // after the clear and takes slot 0, and a second pack takes slot 1. Each point releases the core
  // reset k mod 4 cycles late and writes 300 + k cycles after the pack was taken, so the write's
  // ck_cfg edge falls in every cycle of the frame.
  task automatic conf_clear_point(int k, output int frame);
    /*verilator no_inline_task*/
    string what;
    int tag;
    logic [31:0] state;
    what = $sformatf("conf clear %0d", k);
    core_restart(k % 4);
    set_buffer(0, 0, 1'b0, 0, 16, 0);
    cb_depth_changed[0] = 1'b1;

    // Offer the pack and its rows at depth 0
    tag = pack_enqueue(0, 0, 0);
    `WAIT_UNTIL(op_acc_tag >= tag, 200, {what, ": pack taken"})
    core_steps(300 + k);
    if (p_rows != 0)
      fail($sformatf("%s: me_pack took %0d rows at depth 0", what, p_rows));

    // Write the depth and note the cycle of the ck_cfg edge that samples cfg_req. The event
    // is held until the write is acknowledged, so that the model counts it after the clear.
    ready_mode[3] = 2;
    clear_edge_cycle = -1;
    fork
      begin
        rng_use(0);
        reg_set(reg_conf(0), conf_word(0, 1'b0, 2, 16));
      end
      begin
        rng_use(13);
        wait_cfg_req();
        cfg_edge();
        clear_edge_cycle = cyc;
      end
    join
    rng_use(0);
    wr_next[0] = next_slot(0, 2);
    ready_mode[3] = 0;
    wait_op(tag, 600, {what, ": first pack"});
    if (pack_frame_origin < 0)
      bench_bug($sformatf("%s: no frame cycle known after the pack", what));
    frame = int'((clear_edge_cycle - longint'(pack_frame_origin)) % 4);
    if (frame < 0)
      frame += 4;

    // The first pack took slot 0 and moved the write slot to 1
    core_steps(4);
    reg_read(reg_state(0), state);
    note($sformatf("%s: reset released %0d cycles late, write sampled in frame cycle %0d, write slot %0d after the first pack",
                   what, k % 4, frame, state[20:16]));
    if (state !== state_word(occ[0], rd_next[0], wr_next[0]))
      fail($sformatf("%s: CB0_STATE after the first pack expected %h, seen %h", what,
                     state_word(occ[0], rd_next[0], wr_next[0]), state));

    // The second pack goes to slot 1 and leaves slot 0 intact
    tag = pack_enqueue(0, 0, 0);
    wait_op(tag, 600, {what, ": second pack"});
    void'(noc_enqueue(1'b0, 0, 0, 0, '0, 1'b0, 1'b0, 0, -1));
    tag = noc_enqueue(1'b0, 0, 1, 0, '0, 1'b0, 1'b0, 0, -1);
    wait_noc_returned(tag, 400, what);
    core_steps(4);
    expect_state(0, {what, " after the second pack"});
  endtask

  task automatic test_conf_clear_issue();
    /*verilator no_inline_task*/
    int frame;
    int errors_before;
    int points [4];
    int failed [4];
    read_id();
    error_limit = MAX_ERRORS + 4 * CLEAR_POINTS;
    points = '{0, 0, 0, 0};
    failed = '{0, 0, 0, 0};
    for (int k = 0; k < CLEAR_POINTS; k++) begin
      errors_before = errors;
      conf_clear_point(k, frame);
      points[frame]++;
      if (errors != errors_before)
        failed[frame]++;
    end

    // Every frame cycle must have been reached
    for (int f = 0; f < 4; f++) begin
      note($sformatf("conf clear: write sampled in frame cycle %0d at %0d points, %0d failed", f, points[f], failed[f]));
      if (points[f] == 0)
        fail($sformatf("conf clear: the sweep never sampled the write in frame cycle %0d", f));
    end
  endtask

  // NoC requests held behind reads while a register of their buffer changes
  // Five reads of cb1 with noc_out_ready low fill the output and hold the request queue, so the
  // request taken behind them waits. It was taken before cfg_req rose, so it must see the old value.
  task automatic noc_config_case(int tag, logic [7:0] addr, logic [31:0] value, string what);
    /*verilator no_inline_task*/
    longint taken;
    wait_noc_accepted(tag, 200, what);
    taken = cyc;
    core_steps(200);
    reg_set(addr, value);
    note($sformatf("%s: register 0x%02h written with %h, %0d cycles after the request was taken", what, addr, value,
                   cyc - taken));
    ready_mode[2] = 0;
    wait_quiet(2000, what);
  endtask

  task automatic noc_hold_reads();
    /*verilator no_inline_task*/
    ready_mode[2] = 2;
    for (int k = 0; k < 5; k++)
      void'(noc_enqueue(1'b0, 1, 0, k, '0, 1'b0, 1'b0, 0, -1));
  endtask

  task automatic noc_read_beats(int cb, int tile, int first, int last, string what);
    /*verilator no_inline_task*/
    int tag;
    for (int b = first; b <= last; b++)
      tag = noc_enqueue(1'b0, cb, tile, b, '0, 1'b0, 1'b0, 0, -1);
    wait_noc_returned(tag, 400, what);
  endtask

  task automatic test_noc_config();
    /*verilator no_inline_task*/
    int low;
    int high;
    int tag;
    int word;
    string what;
    logic [31:0] confs [3];
    string changes [3];
    read_id();
    error_limit = MAX_ERRORS + 8;
    low = rand_range(0, 68);
    high = rand_range(120, 204);

    // Tile 0 of cb0 at both bases, tile 1 at the low base, and a tile of cb1 to read
    set_buffer(1, 1, 1'b0, 8, 8, 300);
    write_tile(1, 0, 0);
    set_buffer(0, 0, 1'b0, 2, 16, high);
    write_tile(0, 0, 0);
    reg_set(reg_base(0), 32'(low));
    write_tile(0, 0, 1);
    write_tile(0, 1, 0);
    note($sformatf("noc config: cb0 BF16 tile 0 at words %0d and %0d, tile 1 at %0d", low, high, low + 16));

    // Read taken before a CB0_BASE write
    what = "noc config, read of beat 17 across a CB0_BASE write";
    noc_hold_reads();
    tag = noc_enqueue(1'b0, 0, 0, 17, '0, 1'b0, 1'b0, 0, -1);
    noc_config_case(tag, reg_base(0), 32'(high), what);

    // Write beat taken before a CB0_BASE write. The beat fills its word in part, and the push
    // after it makes the block write that word before the reads.
    what = "noc config, write of beat 17 across a CB0_BASE write";
    reg_set(reg_base(0), 32'(low));
    noc_hold_reads();
    tag = noc_enqueue(1'b1, 0, 0, 17, rand_beat(), 1'b0, 1'b0, 0, -1);
    word = beat_word(CLS_BF16, 1'b0, 17);
    noc_q[noc_q.size() - 1].open_word = word;
    noc_q[noc_q.size() - 1].open_slices = beat_slices(CLS_BF16, 1'b0, 17);
    noc_config_case(tag, reg_base(0), 32'(high), what);
    push_tiles(0, 1);
    core_steps(20);
    expect_state(0, what);
    note($sformatf("%s: word %0d read back at both bases", what, word));
    noc_read_beats(0, 0, 4 * word, 4 * word + 3, {what, ", high base"});
    reg_set(reg_base(0), 32'(low));
    noc_read_beats(0, 0, 4 * word, 4 * word + 3, {what, ", low base"});

    // Reads taken before a CB0_CONF write that changes the format, the layout or the stride
    confs[0] = conf_word(1, 1'b0, 2, 16);
    confs[1] = conf_word(0, 1'b1, 2, 16);
    confs[2] = conf_word(0, 1'b0, 2, 24);
    changes = '{"format FP8", "face layout", "stride 24"};
    foreach (confs[k]) begin
      what = $sformatf("noc config, read of tile 1 beat 17 across a CB0_CONF write to %s", changes[k]);
      noc_hold_reads();
      tag = noc_enqueue(1'b0, 0, 1, 17, '0, 1'b0, 1'b0, 0, -1);
      noc_config_case(tag, reg_conf(0), confs[k], what);
      reg_set(reg_conf(0), conf_word(0, 1'b0, 2, 16));
    end
    expect_all_states("noc config end");
  endtask

  // Operation streams
  function automatic string op_kind_name(int kind);
    case (kind)
      0: return "an unpack to A";
      1: return "an unpack to B";
      default: return "a pack";
    endcase
  endfunction

  // Wait for the operations to finish, and on a time-out report what the operation port shows
  task automatic streams_wait(int tags [$], int limit, string what, output bit ok);
    /*verilator no_inline_task*/
    int n;
    int held;
    string offered;
    n = 0;
    held = 0;
    ok = 1'b1;
    foreach (tags[k])
      while (!op_finished(tags[k])) begin
        core_step();
        held = (ptr_in_op_valid && ptr_in_op_ready !== 1'b1) ? held + 1 : 0;
        if (++n > limit) begin
          offered = (op_showing && op_q.size() > 0) ? op_kind_name(op_q[0].kind) : "no operation";
          fail($sformatf("%s: timed out after %0d cycles, ptr_in_op_ready low for the last %0d with %s offered (taken A %0d of %0d, B %0d of %0d, pack %0d of %0d; done A %0d, B %0d, pack %0d)",
                         what, limit, held, offered, u_acc[0], u_sent[0], u_acc[1], u_sent[1], p_acc, p_sent,
                         u_done[0], u_done[1], p_done));
          ok = 1'b0;
          return;
        end
      end
  endtask

  // Keep the given number of operations outstanding on each stream until their events, whether
  // or not their buffer has credit. The first call queues A's operations, then B's, then the packs,
  // and later calls answer each completion event with an operation of its own stream.
  function automatic void streams_keep(int limit_a, int limit_b, int limit_pack);
    /*verilator no_inline_task*/
    while (u_sent[0] - u_done[0] < limit_a)
      void'(op_enqueue(0, 0, 1'b0, 0));
    while (u_sent[1] - u_done[1] < limit_b)
      void'(op_enqueue(1, 0, 1'b0, 0));
    while (p_sent - p_done < limit_pack)
      void'(pack_enqueue(2, 0, 0));
  endfunction

  // Unpacks that wait for packed tiles on their own buffer, ahead of the packs
  task automatic op_streams_hang();
    /*verilator no_inline_task*/
    int tags [$];
    bit ok;
    string what;
    what = "op_streams a, six unpacks of cb0 ahead of six packs into it";
    note(what);
    core_restart(0);
    set_buffer(0, 0, 1'b0, 8, 16, 0);
    for (int k = 0; k < 6; k++)
      tags.push_back(op_enqueue(0, 0, k == 3, 0));
    for (int k = 0; k < 6; k++)
      tags.push_back(pack_enqueue(0, 0, 0));
    streams_wait(tags, 3000, what, ok);
    if (!ok)
      return;
    note($sformatf("%s: all twelve operations done", what));
    core_steps(4);
    expect_state(0, what);
  endtask

  // Operand B must run while operand A holds eight operations behind a low me_srca_ready
  task automatic op_streams_held();
    /*verilator no_inline_task*/
    int tags_a [$];
    int tags_b [$];
    bit ok;
    string what;
    what = "op_streams b, six unpacks to B behind eight to A with me_srca_ready low";
    note(what);
    core_restart(0);
    set_buffer(0, 0, 1'b0, 8, 16, 0);
    set_buffer(1, 1, 1'b0, 8, 8, 128);
    for (int t = 0; t < 8; t++) begin
      write_tile(0, t, 0);
      write_tile(1, t, 0);
    end
    push_tiles(0, 8);
    push_tiles(1, 8);

    ready_mode[0] = 2;
    for (int k = 0; k < 8; k++)
      tags_a.push_back(op_enqueue(0, 0, 1'b0, 0));
    for (int k = 0; k < 6; k++)
      tags_b.push_back(op_enqueue(1, 1, 1'b0, 0));
    streams_wait(tags_b, 2000, what, ok);
    if (ok)
      note($sformatf("%s: B done with %0d rows taken on A", what, u_rows[0]));
    ready_mode[0] = 0;
    streams_wait({tags_a, tags_b}, 2000, {what, ", after me_srca_ready rose"}, ok);
    if (!ok)
      return;
    core_steps(4);
    expect_state(0, what);
    expect_state(1, what);
  endtask

  // Pack rate at eight unpacks on each operand and three packs outstanding
  // The pack destination always has room, so pack must hold its rate. The operands share eight
  // tiles with four operations in flight each, so the tile of a stream's fifth operation gets its
  // credit only from the push that answers the event of its last reader. The operands are then
  // outside the steady state, and their figure is only reported.
  task automatic op_streams_rate();
    /*verilator no_inline_task*/
    int rows0 [3];
    int rows1 [3];
    int n;
    real unpack_cpt;
    real pack_cpt;
    real pack_goal;
    string what;
    what = "op_streams c, pack rate with eight unpacks on each operand and three packs";
    note(what);
    core_restart(0);
    eng_defaults();
    eng_drain_every = 0;
    set_buffer(0, 0, 1'b0, 8, 16, 0);
    set_buffer(2, 4, 1'b0, 8, 10, 128);
    eng_unpack_source(0, 3, 1, 0);
    eng_pack_dest(2, 1);
    eng_start();
    `WAIT_UNTIL(eng_pushed[0] >= 8, 2000, {what, ": fill"})

    // Run five tiles on each operand and two packs before the window
    rows0 = '{u_rows[0], u_rows[1], p_rows};
    n = 0;
    while (u_rows[0] < rows0[0] + 160 || u_rows[1] < rows0[1] + 160 || p_rows < rows0[2] + 64) begin
      streams_keep(8, 8, 3);
      core_step();
      if (++n > 3000) begin
        fail($sformatf("%s: streams not running after %0d cycles (A %0d, B %0d, pack %0d rows)", what, n,
                       u_rows[0] - rows0[0], u_rows[1] - rows0[1], p_rows - rows0[2]));
        break;
      end
    end

    // Measure the window
    rows0 = '{u_rows[0], u_rows[1], p_rows};
    repeat (WINDOW_CYCLES) begin
      streams_keep(8, 8, 3);
      core_step();
    end
    rows1 = '{u_rows[0], u_rows[1], p_rows};
    note($sformatf("%s: window of %0d cycles, %0d A rows, %0d B rows, %0d pack rows", what, WINDOW_CYCLES,
                   rows1[0] - rows0[0], rows1[1] - rows0[1], rows1[2] - rows0[2]));
    if (rows1[0] + rows1[1] == rows0[0] + rows0[1] || rows1[2] == rows0[2]) begin
      fail($sformatf("%s: a stream stood still in the window", what));
    end else begin
      unpack_cpt = real'(WINDOW_CYCLES) / (real'(rows1[0] + rows1[1] - rows0[0] - rows0[1]) / 32.0);
      pack_cpt = real'(WINDOW_CYCLES) / (real'(rows1[2] - rows0[2]) / 32.0);
      pack_goal = 32.0 * 4.0 / real'(pack_lanes);
      note($sformatf("%s: unpack %0.3f, pack %0.3f cycles a tile", what, unpack_cpt, pack_cpt));
      if (pack_cpt > pack_goal)
        fail($sformatf("%s: pack takes %0.3f cycles a tile, above %0.0f at %0d lanes", what, pack_cpt, pack_goal,
                       pack_lanes));
    end
    eng_stop(5000, what);
    core_steps(4);
    expect_all_states(what);
  endtask

  // Rows taken and event seen of an accepted operation
  function automatic string op_progress(int tag);
    /*verilator no_inline_task*/
    int s;
    int seq;
    int rows;
    bit done;
    if (op_acc_tag < tag)
      return "not taken";
    s = tag_stream[tag % 4096];
    seq = tag_seq[tag % 4096];
    if (s < 2) begin
      rows = u_rows[s] - 32 * seq;
      done = seq < u_oldest[s] || u_fin[s][seq % RING];
    end else begin
      rows = p_rows - 32 * seq;
      done = p_done > seq;
    end
    rows = (rows < 0) ? 0 : (rows > 32) ? 32 : rows;
    if (done)
      return $sformatf("%0d rows, event seen", rows);
    return $sformatf("%0d rows, no event", rows);
  endfunction

  // Buffer, slot and event cycle of a finished operation
  function automatic string op_place(int tag);
    /*verilator no_inline_task*/
    int s;
    int i;
    s = tag_stream[tag % 4096];
    i = tag_seq[tag % 4096] % RING;
    if (s < 2)
      return $sformatf("cb%0d slot %0d, event at %0d", u_cb[s][i], u_slot[s][i], u_done_cyc[s][i]);
    return $sformatf("cb%0d slot %0d, event at %0d", p_cb[i], p_slot[i], p_done_cyc[i]);
  endfunction

  function automatic longint op_taken_cyc(int tag);
    /*verilator no_inline_task*/
    int s;
    int i;
    s = tag_stream[tag % 4096];
    i = tag_seq[tag % 4096] % RING;
    return (s < 2) ? u_acc_cyc[s][i] : p_acc_cyc[i];
  endfunction

  // Wait for the named operations and check their events against the required order
  task automatic streams_wait_named(int tags [$], string names [$], int expected [$], int limit, string what,
                                    output bit ok);
    /*verilator no_inline_task*/
    string places;
    streams_wait(tags, limit, what, ok);
    event_log_on = 1'b0;
    if (!ok) begin
      if (op_acc_tag >= tags[0])
        note($sformatf("%s: first operation taken at cycle %0d, no port has moved since cycle %0d", what,
                       op_taken_cyc(tags[0]), port_moved_cyc));
      foreach (tags[k])
        if (!op_finished(tags[k]))
          note($sformatf("%s: %s not finished, %s", what, names[k], op_progress(tags[k])));
      return;
    end
    places = "";
    foreach (tags[k])
      places = {places, (k > 0) ? "; " : "", names[k], " ", op_place(tags[k])};
    note($sformatf("%s: all %0d operations done: %s", what, tags.size(), places));
    if (!same_events(event_log, expected)) begin
      fail($sformatf("%s: completion events %s, expected %s", what, event_list(event_log), event_list(expected)));
      ok = 1'b0;
    end
  endtask

  // Nine unpacks to A, the ninth behind eight on cb0, ahead of the packs that B waits for
  // Bw waits for the tile that P' packs into cb1, and b0 waits behind Bw on operand B. The events of
  // a1 to a8 wait for b0, because unpacks of cb0 are done in acceptance order. Only A9's event frees
  // cb2 for P, and P' follows P in the pack stream. a1 to a8 have read their tiles by then, so A9
  // must issue within A's four in flight and be done without waiting for them.
  task automatic op_streams_ninth();
    /*verilator no_inline_task*/
    int tags [$];
    string names [$];
    int expected [$];
    bit ok;
    string what;
    what = "op_streams d, a ninth unpack to A behind eight that wait for their events";
    note(what);
    core_restart(0);
    set_buffer(0, 1, 1'b0, 16, 8, 0);
    set_buffer(1, 0, 1'b0, 2, 16, 200);
    set_buffer(2, 0, 1'b0, 1, 16, 300);
    for (int t = 0; t < 9; t++)
      write_tile(0, t, 0);
    write_tile(2, 0, 0);
    push_tiles(0, 9);
    push_tiles(2, 1);

    // Read both states before the operations are offered. A push is applied only once its NoC
    // beats are in their banks, and a pack taken before that finds room in cb2.
    core_steps(4);
    expect_state(0, what);
    expect_state(2, what);

    // Offer the operations in the order of the case, with the rows of both packs
    event_log.delete();
    event_log_on = 1'b1;
    tags.push_back(op_enqueue(1, 1, 1'b0, 0));
    names.push_back("Bw (B, cb1)");
    tags.push_back(op_enqueue(1, 0, 1'b0, 0));
    names.push_back("b0 (B, cb0)");
    tags.push_back(pack_enqueue(2, 0, 0));
    names.push_back("P (pack, cb2)");
    tags.push_back(pack_enqueue(1, 0, 0));
    names.push_back("P' (pack, cb1)");
    for (int k = 1; k <= 8; k++) begin
      tags.push_back(op_enqueue(0, 0, k == 3 || k == 6, 0));
      if (k == 3 || k == 6)
        names.push_back($sformatf("a%0d (A, cb0, transposed)", k));
      else
        names.push_back($sformatf("a%0d (A, cb0)", k));
    end
    tags.push_back(op_enqueue(0, 2, 1'b0, 0));
    names.push_back("A9 (A, cb2)");

    // A9, P, P', Bw and b0 in turn, then a1 to a8
    expected = '{2, 10, 9, 5, 4};
    for (int k = 0; k < 8; k++)
      expected.push_back(0);
    streams_wait_named(tags, names, expected, 3000, what, ok);
    if (!ok)
      return;

    // P's tile is the one left in cb2
    read_tile(2, 0);
    core_steps(4);
    expect_all_states(what);
  endtask

  // Two operations of each stream on three buffers
  // B1 waits for P2's tile in cb1, and B2 behind B1 on operand B. A1's event waits for B2, which
  // was accepted before it on cb0. A2 is the only unpack on cb2, so it is done once read, and its
  // event frees cb2 for P1, which P2 follows in the pack stream.
  task automatic op_streams_pairs();
    /*verilator no_inline_task*/
    int tags [$];
    string names [$];
    bit ok;
    string what;
    what = "op_streams e, two operations of each stream on three buffers";
    note(what);
    core_restart(0);
    set_buffer(0, 0, 1'b0, 4, 16, 0);
    set_buffer(1, 0, 1'b0, 2, 16, 100);
    set_buffer(2, 0, 1'b0, 1, 16, 200);
    write_tile(0, 0, 0);
    write_tile(0, 1, 0);
    write_tile(2, 0, 0);
    push_tiles(0, 2);
    push_tiles(2, 1);

    // Read both states so that the pushes are applied before the operations are offered
    core_steps(4);
    expect_state(0, what);
    expect_state(2, what);

    // Offer the operations in the order of the case, with the rows of both packs
    event_log.delete();
    event_log_on = 1'b1;
    tags.push_back(op_enqueue(1, 1, 1'b0, 0));
    names.push_back("B1 (B, cb1)");
    tags.push_back(op_enqueue(1, 0, 1'b0, 0));
    names.push_back("B2 (B, cb0)");
    tags.push_back(op_enqueue(0, 0, 1'b0, 0));
    names.push_back("A1 (A, cb0)");
    tags.push_back(op_enqueue(0, 2, 1'b0, 0));
    names.push_back("A2 (A, cb2)");
    tags.push_back(pack_enqueue(2, 0, 0));
    names.push_back("P1 (pack, cb2)");
    tags.push_back(pack_enqueue(1, 0, 0));
    names.push_back("P2 (pack, cb1)");
    streams_wait_named(tags, names, '{2, 10, 9, 5, 4, 0}, 3000, what, ok);
    if (!ok)
      return;

    // P1's tile is the one left in cb2
    read_tile(2, 0);
    core_steps(4);
    expect_all_states(what);
  endtask

  task automatic test_op_streams();
    /*verilator no_inline_task*/
    read_id();
    note($sformatf("op_streams at %0d pack lanes", pack_lanes));
    op_streams_hang();
    op_streams_held();
    op_streams_rate();
    op_streams_ninth();
    op_streams_pairs();
  endtask

  // Random mix
  task automatic random_setup();
    /*verilator no_inline_task*/
    int owner;
    int pref;
    int rewrite;
    int start;
    int used;
    int fmt;
    int depth;
    int stride;
    int cls;
    int pack_cb;
    start = rand_range(0, 511);
    used = 0;
    pack_cb = rand_range(0, 3);
    eng_defaults();
    eng_style = rand_range(0, 1);
    eng_transpose = rand_range(0, 100);
    eng_pack_gap_max = rand_range(0, 4);
    for (int s = 0; s < 3; s++)
      eng_limit[s] = rand_range(1, 3);
    for (int cb = 0; cb < 4; cb++) begin
      // A pack into an MXFP4 buffer cannot be read back through the MXFP4 beat order
      fmt = rand_range(0, 7);
      if (cb == pack_cb && fmt == 3)
        fmt = 4;
      cls = (cb == pack_cb) ? pack_class(fmt) : noc_class(fmt);
      depth = rand_range(2, 5);
      stride = tile_words(cls) + rand_range(0, 2);
      set_buffer(cb, fmt, chance(50), depth, stride, (start + used) % 512);
      used += depth * stride + rand_range(0, 8);
      if (cb == pack_cb) begin
        eng_pack_dest(cb, 1);
      end else begin
        owner = (cb == (pack_cb + 1) % 4) ? 2 : rand_range(0, 1);
        pref = rand_range(1, 3);
        rewrite = rand_range(0, 60);
        eng_unpack_source(cb, owner, pref, rewrite);
      end
    end
    note($sformatf("random: buffers from word %0d, %0d words, pack on cb%0d", start, used, pack_cb));
  endtask

  task automatic test_random();
    int segments;
    int drop_pct;
    int long_pct;
    int ops_a;
    int ops_b;
    int ops_p;
    bit reset_done;
    read_id();
    segments = 3;
    reset_done = 1'b0;
    for (int seg = 0; seg < segments; seg++) begin
      random_setup();
      drop_pct = chance(50) ? rand_range(5, 30) : 0;
      long_pct = chance(50) ? rand_range(1, 4) : 0;
      ready_pattern(drop_pct, long_pct);
      if (seg == 1 && chance(60)) begin
        note("random: rst_core_n in the middle of the traffic");
        eng_quota[0] = -1;
        eng_quota[1] = -1;
        eng_quota[2] = -1;
        eng_start();
        eng_send = 1'b1;
        core_steps(rand_range(100, 300));
        wait_ns(real'(rand_range(0, 99)) / 100.0 * period_ns);
        core_reset_fall();
        wait_ns(RESET_NS);
        core_reset_rise();
        core_steps(20);
        reset_done = 1'b1;
        random_setup();
      end
      ops_a = rand_range(3, 7);
      ops_b = rand_range(3, 7);
      ops_p = rand_range(3, 6);
      eng_run(ops_a, ops_b, ops_p, 8000, $sformatf("random segment %0d", seg));
      ready_pattern(0, 0);
      core_steps(4);
      expect_state(rand_range(0, 3), "random segment end");
      reg_expect(REG_STATUS, 32'h0, "random segment end");
    end
    expect_all_states("random end");
  endtask

  initial begin : main
    int value;
    real phase;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", phase))
      period_ns = phase;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;

    // The register test lets ck_cfg drift across ck_core, 0.14% slow
    if (test_name == "regs")
      cfg_period_ns = 10.0 + 1.0 / 73.0;
    rng_seed(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)) * 64'd131);
    cfg_phase_ns = real'(rand_range(0, 999)) * cfg_period_ns / 1000.0;
    model_clear();
    eng_defaults();
    flush_core();
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = 0;
      ready_long_left[port] = 0;
      drop_len[port] = 0;
      drop_valid_seen[port] = 0;
      drop_expect[port] = 1'b0;
    end
    note($sformatf("test %s seed %0d ck_core %0.3f ns ck_cfg %0.3f ns phase %0.3f ns",
                   test_name, seed, period_ns, cfg_period_ns, cfg_phase_ns));
    clocks_on = 1'b1;
    start_reset();
    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "pack_bound": test_pack_bound();
      "credits": test_credits();
      "ordering": test_ordering();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "regs": test_regs();
      "random": test_random();
      "conf_count": test_conf_count();
      "conf_clear_issue": test_conf_clear_issue();
      "noc_config": test_noc_config();
      "op_streams": test_op_streams();
      default: bench_bug($sformatf("unknown test %s", test_name));
    endcase

    // Nothing may be left over, and nothing may arrive unasked
    wait_quiet(3000, "end of test");
    core_steps(64);
    note($sformatf("%s finished at cycle %0d", test_name, cyc));
    bench_end();
  end

endmodule
