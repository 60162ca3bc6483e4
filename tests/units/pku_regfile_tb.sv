// Register port testbench

module pku_regfile_tb;

  localparam int PACK_LANES = 4;
  localparam int CORE_PERIOD = 1000;
  localparam int MIN_RESET = 40000;
  localparam int RANDOM_ACCESSES = 400;
  localparam int RESET_ACCESSES = 80;
  localparam int ACCESS_TIMEOUT = 2000000;

  // Run the clocks with a random phase and a slight drift
  logic ck_core = 1'b0;
  logic ck_cfg = 1'b0;
  int   cfg_period;

  initial begin
    cfg_period = 9990 + $urandom_range(20);
    #(1 + $urandom_range(CORE_PERIOD - 2));
    forever begin
      #(CORE_PERIOD / 2) ck_core = ~ck_core;
    end
  end

  initial begin
    #(1 + $urandom_range(9998));
    forever begin
      #(cfg_period / 2) ck_cfg = 1'b1;
      #(cfg_period - cfg_period / 2) ck_cfg = 1'b0;
    end
  end

  // Synchronize the resets as the top does
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic test_mode = 1'b0;
  logic core_reset_n;
  logic cfg_reset_n;

  pku_reset_sync u_core_reset (
    .clk       (ck_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(core_reset_n)
  );

  pku_reset_sync u_cfg_reset (
    .clk       (ck_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_sync_n(cfg_reset_n)
  );

  // Register port pins
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack_flop;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Crossing between the domains
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_alive;

  // Core side registers and status
  logic [4*9-1:0] cb_base;
  logic [4*3-1:0] cb_format;
  logic [3:0]     cb_layout;
  logic [4*6-1:0] cb_depth;
  logic [4*5-1:0] cb_stride;
  logic [3:0]     cb_conf_written;
  logic [2:0]     busy = '0;
  logic [4*6-1:0] cb_occupancy = '0;
  logic [4*5-1:0] cb_read_slot = '0;
  logic [4*5-1:0] cb_write_slot = '0;

  pku_cfg_front u_front (
    .ck_cfg      (ck_cfg),
    .rst_n       (cfg_reset_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack_flop(cfg_ack_flop),
    .cfg_rdata   (cfg_rdata),
    .core_req    (core_req),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_alive  (core_alive)
  );

  pku_regfile #(
    .PACK_LANES(PACK_LANES)
  ) u_regfile (
    .clk            (ck_core),
    .rst_n          (core_reset_n),
    .cfg_req        (core_req),
    .cfg_write      (core_write),
    .cfg_addr       (core_addr),
    .cfg_wdata      (core_wdata),
    .cfg_ack        (core_ack),
    .cfg_rdata      (core_rdata),
    .alive          (core_alive),
    .cb_base        (cb_base),
    .cb_format      (cb_format),
    .cb_layout      (cb_layout),
    .cb_depth       (cb_depth),
    .cb_stride      (cb_stride),
    .cb_conf_written(cb_conf_written),
    .busy           (busy),
    .cb_occupancy   (cb_occupancy),
    .cb_read_slot   (cb_read_slot),
    .cb_write_slot  (cb_write_slot)
  );

  // Gate the acknowledge with both resets, as the top does
  assign cfg_ack = cfg_ack_flop & cfg_reset_n & core_reset_n;

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // Expected register contents
  logic [8:0] shadow_base [4];
  logic [2:0] shadow_format [4];
  logic       shadow_layout [4];
  logic [5:0] shadow_depth [4];
  logic [4:0] shadow_stride [4];

  task automatic clear_shadow();
    for (int n = 0; n < 4; n++) begin
      shadow_base[n] = '0;
      shadow_format[n] = '0;
      shadow_layout[n] = '0;
      shadow_depth[n] = '0;
      shadow_stride[n] = '0;
    end
  endtask

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    int group;
    int n;
    group = int'(addr[7:4]);
    n = group - 1;
    if (group == 0 && addr[3:2] == 2'd0) begin
      return {16'h504B, 8'd2, 4'd0, 4'(PACK_LANES)};
    end
    if (group == 0 && addr[3:2] == 2'd1) begin
      return {29'd0, busy};
    end
    if (group >= 1 && group <= 4) begin
      case (addr[3:2])
        2'd0: return {23'd0, shadow_base[n]};
        2'd1: return {11'd0, shadow_stride[n], 2'd0, shadow_depth[n], 3'd0, shadow_layout[n], 1'b0, shadow_format[n]};
        2'd2: return {11'd0, cb_write_slot[5*n +: 5], 3'd0, cb_read_slot[5*n +: 5], 2'd0, cb_occupancy[6*n +: 6]};
        default: return '0;
      endcase
    end
    return '0;
  endfunction

  function automatic bit is_conf(input logic [7:0] addr);
    return (addr[7:4] >= 4'd1) && (addr[7:4] <= 4'd4) && (addr[3:2] == 2'd1);
  endfunction

  task automatic apply_write(input logic [7:0] addr, input logic [31:0] data);
    int n;
    n = int'(addr[7:4]) - 1;
    if (addr[7:4] >= 4'd1 && addr[7:4] <= 4'd4 && addr[3:2] == 2'd0) begin
      shadow_base[n] = data[8:0];
    end
    if (is_conf(addr)) begin
      shadow_format[n] = data[2:0];
      shadow_layout[n] = data[4];
      shadow_depth[n] = data[13:8];
      shadow_stride[n] = data[20:16];
    end
  endtask

  // Compare the core outputs with the expected registers
  task automatic check_outputs(input string when);
    for (int n = 0; n < 4; n++) begin
      check(cb_base[9*n +: 9] === shadow_base[n], $sformatf("%s: CB%0d base %h, expected %h", when, n, cb_base[9*n +: 9], shadow_base[n]));
      check(cb_format[3*n +: 3] === shadow_format[n], $sformatf("%s: CB%0d format %h, expected %h", when, n, cb_format[3*n +: 3], shadow_format[n]));
      check(cb_layout[n] === shadow_layout[n], $sformatf("%s: CB%0d layout wrong", when, n));
      check(cb_depth[6*n +: 6] === shadow_depth[n], $sformatf("%s: CB%0d depth %h, expected %h", when, n, cb_depth[6*n +: 6], shadow_depth[n]));
      check(cb_stride[5*n +: 5] === shadow_stride[n], $sformatf("%s: CB%0d stride %h, expected %h", when, n, cb_stride[5*n +: 5], shadow_stride[n]));
    end
  endtask

  // Clear the expected registers when the core reset is asserted
  always @(negedge rst_core_n) begin
    clear_shadow();
  end

  // Check that no acknowledge shows while a reset is asserted
  always @(negedge rst_core_n or negedge rst_cfg_n) begin
    #1;
    check(cfg_ack === 1'b0, "cfg_ack high just after a reset pin fell");
  end

  always @(posedge ck_core) begin
    if (!rst_core_n || !rst_cfg_n) begin
      #1;
      check(cfg_ack === 1'b0, "cfg_ack high while a reset is asserted");
    end
  end

  // Check the crossing fields for stability
  logic        last_core_req = 1'b0;
  logic [40:0] last_fields;
  logic        last_core_ack = 1'b0;
  logic [31:0] last_core_rdata;

  always @(posedge ck_core) begin
    if (last_core_req && core_req) begin
      check({core_write, core_addr, core_wdata} == last_fields, "request fields changed while core_req was high");
    end
    if (last_core_ack && core_ack) begin
      check(core_rdata == last_core_rdata, "core read data changed while core_ack was high");
    end
    last_core_req <= core_req;
    last_fields <= {core_write, core_addr, core_wdata};
    last_core_ack <= core_ack;
    last_core_rdata <= core_rdata;
  end

  logic        last_cfg_ack = 1'b0;
  logic [31:0] last_cfg_rdata;

  always @(posedge ck_cfg) begin
    if (last_cfg_ack && cfg_ack) begin
      check(cfg_rdata == last_cfg_rdata, "cfg_rdata changed while cfg_ack was high");
    end
    last_cfg_ack <= cfg_ack;
    last_cfg_rdata <= cfg_rdata;
  end

  // Count configuration pulses and check their width
  int         conf_pulses = 0;
  logic [3:0] last_conf_written = '0;

  always @(posedge ck_core) begin
    if (core_reset_n) begin
      for (int n = 0; n < 4; n++) begin
        if (cb_conf_written[n]) begin
          conf_pulses++;
          check(!last_conf_written[n], $sformatf("CB%0d configuration pulse longer than a cycle", n));
        end
      end
    end
    last_conf_written <= cb_conf_written;
  end

  // Note when the acknowledge rises
  realtime ack_rise_time;

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
  end

  // Count the rare handshake paths
  int revokes = 0;
  int abandons = 0;
  int core_accesses = 0;

  always @(posedge ck_cfg) begin
    if (cfg_reset_n && u_front.revoke) begin
      revokes++;
    end
    if (cfg_reset_n && u_front.abandon) begin
      abandons++;
    end
  end

  always @(posedge ck_core) begin
    if (core_reset_n && u_regfile.access) begin
      core_accesses++;
    end
  end

  // Act as the master of the four-phase handshake
  int hold_cycles_max = 0;
  realtime reset_latency_max = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int retries = 0;
  int conf_writes = 0;

  task automatic randomize_status();
    busy = 3'($urandom);
    cb_occupancy = 24'($urandom);
    cb_read_slot = 20'($urandom);
    cb_write_slot = 20'($urandom);
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] read_value);
    bit      done;
    bit      abandoned;
    int      cycles;
    realtime started;

    done = 1'b0;
    started = $realtime;
    while (!done) begin
      // Start only with the port idle and out of reset
      @(posedge ck_cfg);
      while (!rst_cfg_n || cfg_ack) begin
        @(posedge ck_cfg);
      end
      #1;
      cfg_req = 1'b1;
      cfg_write = write;
      cfg_addr = addr;
      cfg_wdata = data;

      // Wait for the acknowledge, or drop the request in a reset
      abandoned = 1'b0;
      cycles = 0;
      forever begin
        @(posedge ck_cfg);
        cycles++;
        if (!rst_cfg_n) begin
          abandoned = 1'b1;
          break;
        end
        if (cfg_ack) begin
          break;
        end
        if ($realtime - started > ACCESS_TIMEOUT) begin
          $fatal(1, "access to %h not acknowledged", addr);
        end
      end
      if (abandoned) begin
        #1;
        cfg_req = 1'b0;
        retries++;
        continue;
      end

      // Take the result and finish the handshake
      read_value = cfg_rdata;
      if (write) begin
        apply_write(addr, data);
        if (is_conf(addr)) begin
          conf_writes++;
        end
        check_outputs($sformatf("write %h", addr));
      end else begin
        check(read_value === expected_read(addr), $sformatf("read %h gave %h, expected %h", addr, read_value, expected_read(addr)));
      end
      if (cycles < latency_min) begin
        latency_min = cycles;
      end
      if (cycles > latency_max) begin
        latency_max = cycles;
      end
      repeat ($urandom_range(hold_cycles_max)) @(posedge ck_cfg);
      #1;
      cfg_req = 1'b0;
      forever begin
        @(posedge ck_cfg);
        if (!cfg_ack) begin
          break;
        end
      end
      done = 1'b1;
    end
  endtask

  function automatic logic [7:0] random_address();
    logic [7:0] addr;
    if ($urandom_range(9) < 7) begin
      addr = {4'($urandom_range(4)), 2'($urandom_range(2)), 2'($urandom)};
    end else begin
      addr = 8'($urandom);
    end
    return addr;
  endfunction

  task automatic random_access();
    logic [31:0] read_value;
    randomize_status();
    access(1'($urandom_range(1)), random_address(), $urandom, read_value);
  endtask

  task automatic random_read();
    logic [31:0] read_value;
    randomize_status();
    access(1'b0, random_address(), '0, read_value);
  endtask

  // Load a buffer register with a value that a reset would clear
  function automatic logic [7:0] loaded_address();
    return {4'(1 + $urandom_range(3)), 2'($urandom_range(1)), 2'd0};
  endfunction

  // Read every word address and compare
  task automatic sweep(input string when);
    logic [31:0] read_value;
    $display("pku_regfile_tb: read sweep %s", when);
    for (int word = 0; word < 64; word++) begin
      access(1'b0, 8'(4 * word), '0, read_value);
    end
    check_outputs(when);
  endtask

  // Pulse a reset pin low at a random point of a ck_cfg low phase
  task automatic pulse_reset(input bit core, input bit cfg, input int length);
    @(negedge ck_cfg);
    #(1 + $urandom_range(3999));
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
    end
    #(length);
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
    end
  endtask

  function automatic int reset_length();
    return ($urandom_range(2) == 0) ? MIN_RESET : MIN_RESET + $urandom_range(80000);
  endfunction

  // Run one access with resets at a random point in it
  task automatic access_with_reset(input bit core, input bit cfg);
    access_with_reset_timed(core, cfg, 14, 1'b0);
  endtask

  task automatic access_with_reset_timed(input bit core, input bit cfg, input int max_delay, input bit reads_only);
    int delay_cycles;
    delay_cycles = $urandom_range(max_delay);
    fork
      if (reads_only) begin
        random_read();
      end else begin
        random_access();
      end
      begin
        repeat (delay_cycles) @(posedge ck_cfg);
        if (core && cfg && $urandom_range(1) == 1) begin
          fork
            pulse_reset(1'b1, 1'b0, reset_length());
            begin
              #(1 + $urandom_range(29999));
              pulse_reset(1'b0, 1'b1, reset_length());
            end
          join
        end else begin
          pulse_reset(core, cfg, reset_length());
        end
      end
    join
  endtask

  // Reset while idle, then request in the first cycle after it ends
  task automatic first_cycle_access(input bit core, input bit cfg);
    logic [31:0] read_value;
    realtime     released;
    pulse_reset(core, cfg, MIN_RESET + $urandom_range(cfg_period));
    released = $realtime;
    access(1'b0, 8'h00, '0, read_value);
    check(ack_rise_time - released <= 8 * cfg_period, $sformatf("acknowledge %0.0f ps after the reset ended", ack_rise_time - released));
    if (ack_rise_time - released > reset_latency_max) begin
      reset_latency_max = ack_rise_time - released;
    end
  endtask

  initial begin
    clear_shadow();
    $display("pku_regfile_tb: ck_cfg period %0d ps", cfg_period);

    // Assert both resets from the start, then release them in a random order
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      #(MIN_RESET + $urandom_range(20000)) rst_core_n = 1'b1;
      #(MIN_RESET + $urandom_range(20000)) rst_cfg_n = 1'b1;
    join
    sweep("after power-up");

    // Run random reads and writes
    $display("pku_regfile_tb: %0d random accesses", RANDOM_ACCESSES);
    conf_pulses = 0;
    for (int step = 0; step < RANDOM_ACCESSES; step++) begin
      random_access();
    end
    repeat (4) @(posedge ck_cfg);
    check(conf_pulses == conf_writes, $sformatf("%0d configuration pulses for %0d writes", conf_pulses, conf_writes));
    $display("pku_regfile_tb: latency %0d to %0d ck_cfg cycles", latency_min, latency_max);
    sweep("after random traffic");

    // Hold the request for a while after the acknowledge
    $display("pku_regfile_tb: %0d accesses by a slow master", RANDOM_ACCESSES / 4);
    hold_cycles_max = 5;
    for (int step = 0; step < RANDOM_ACCESSES / 4; step++) begin
      random_access();
    end
    hold_cycles_max = 0;

    // Reset each domain in mid-request
    $display("pku_regfile_tb: %0d core resets in mid-request", RESET_ACCESSES);
    for (int step = 0; step < RESET_ACCESSES; step++) begin
      access_with_reset(1'b1, 1'b0);
    end
    sweep("after core resets");

    // Reset the core close to the acknowledge of a read of a loaded register
    $display("pku_regfile_tb: %0d core resets close to a read acknowledge", RESET_ACCESSES);
    for (int step = 0; step < RESET_ACCESSES; step++) begin
      logic [7:0] addr;
      logic [31:0] read_value;
      addr = loaded_address();
      access(1'b1, addr, $urandom | 32'h0001_0101, read_value);
      fork
        access(1'b0, addr, '0, read_value);
        begin
          repeat (2 + $urandom_range(5)) @(posedge ck_cfg);
          pulse_reset(1'b1, 1'b0, reset_length());
        end
      join
    end

    // Reset the core under a slow master, with reads only because a write
    // seen acknowledged can be repeated after the reset
    $display("pku_regfile_tb: %0d core resets under a slow master, reads only", RESET_ACCESSES);
    hold_cycles_max = 5;
    for (int step = 0; step < RESET_ACCESSES; step++) begin
      access_with_reset_timed(1'b1, 1'b0, 14, 1'b1);
    end
    hold_cycles_max = 0;
    sweep("after the slow master");

    $display("pku_regfile_tb: %0d ck_cfg resets in mid-request", RESET_ACCESSES);
    for (int step = 0; step < RESET_ACCESSES; step++) begin
      access_with_reset(1'b0, 1'b1);
    end
    sweep("after ck_cfg resets");

    $display("pku_regfile_tb: %0d resets of both domains in mid-request", RESET_ACCESSES);
    for (int step = 0; step < RESET_ACCESSES; step++) begin
      access_with_reset(1'b1, 1'b1);
    end
    sweep("after resets of both");

    // Access in the first cycle after each kind of reset
    $display("pku_regfile_tb: accesses right after a reset");
    for (int step = 0; step < 30; step++) begin
      first_cycle_access(step % 3 != 1, step % 3 != 0);
    end
    $display("pku_regfile_tb: acknowledge at most %0.1f ck_cfg cycles after a reset ended", reset_latency_max / cfg_period);
    sweep("at the end");

    $display("pku_regfile_tb: %0d requests repeated after a ck_cfg reset", retries);
    $display("pku_regfile_tb: %0d acknowledges withdrawn after a core reset", revokes);
    $display("pku_regfile_tb: %0d core acknowledges left unanswered", abandons);
    $display("pku_regfile_tb: %0d accesses performed by the core", core_accesses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pku_regfile_tb failed");
    end
    $finish;
  end

endmodule
