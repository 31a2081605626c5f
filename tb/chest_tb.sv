// ============================================================================
// chest_tb.sv : self-checking top-level testbench of chest
// ============================================================================

`timescale 1ns/1ps

module chest_tb;

  // ---- case storage ---------------------------------------------------------
  localparam int LANE_CAPACITY   = 32768;
  localparam int TIMING_CAPACITY = 2048;
  localparam int SETUP_CAPACITY  = 16384;
  localparam int AFTER_CAPACITY  = 3072;

  // ---- register map ---------------------------------------------------------
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_UE       = 16'h0100;
  localparam logic [15:0] ADDR_SHAPE    = 16'h1000;
  localparam logic [15:0] ADDR_PROFILE  = 16'h2000;
  localparam logic [15:0] ADDR_SEQUENCE = 16'h4000;
  localparam logic [31:0] ID_VALUE      = 32'h4348_0001;

  localparam int REG_CFG    = 0;
  localparam int REG_ZC     = 1;
  localparam int REG_MU     = 2;
  localparam int REG_BASE   = 3;
  localparam int REG_RAMP   = 4;
  localparam int REG_CENTER = 5;

  localparam logic [31:0] UE_MASK [6] = '{32'h01FF_0003, 32'h07FF_07FF, 32'h0FFF_FFFF,
                                          32'h0000_0FFF, 32'h0000_FFFF, 32'h0000_003F};
  localparam logic [31:0] SHAPE_MASK   = 32'h0FFF_FFFF;
  localparam logic [31:0] PROFILE_MASK = 32'h0003_FFFF;

  // ---- limits of the bench --------------------------------------------------
  localparam longint IDLE_LIMIT     = 10000;
  localparam longint CYCLE_LIMIT    = 100000;
  localparam int     AHB_WAIT_LIMIT = 1000;

  // ---- ports ----------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic [3:0]   re_valid;
  wire  [3:0]   re_ready;
  logic [127:0] re_data;
  wire  [3:0]   est_valid;
  wire  [127:0] est_data;
  wire          timing_valid;
  wire  [31:0]  timing_data;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  // Single slave on the bus, so the bus ready is its own ready unless another
  // slave's data phase is imitated.
  logic ahb_hready_hold;
  assign ahb_hready = ahb_hreadyout & ~ahb_hready_hold;

  chest dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .timing_valid  (timing_valid),
    .timing_data   (timing_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- clocks ---------------------------------------------------------------
  real clk_period  = 0.8138;
  real hclk_period = 2.0345;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.8138;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The offset keeps hclk edges off clk edges at the 1 ps resolution.
  initial begin
    hclk = 1'b0;
    #0.291;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ---- run state ------------------------------------------------------------
  string test_name;
  string cases_root;
  bit    failed;
  bit    checking;

  longint cycle;
  longint last_progress;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s", test_name, message);
    failed = 1'b1;
    $finish;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking && cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles", IDLE_LIMIT));
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // ---- case files -----------------------------------------------------------
  logic [31:0] meta         [8];
  logic [31:0] setup_words  [SETUP_CAPACITY];
  logic [31:0] lane_words   [4 * LANE_CAPACITY];
  logic [31:0] est_words    [4 * LANE_CAPACITY];
  logic [31:0] timing_words [TIMING_CAPACITY];
  logic [31:0] after_words  [AFTER_CAPACITY];

  int setup_count;
  int symbols;
  int re_per_symbol;
  int est_per_symbol;
  int timing_per_symbol;
  int after_count;

  task automatic load_case(input string name);
    string folder;
    folder = {cases_root, "/", name};
    for (int i = 0; i < 8; i++) meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/meta.hex"}, meta);
    setup_count       = int'(meta[0]);
    symbols           = int'(meta[1]);
    re_per_symbol     = int'(meta[2]);
    est_per_symbol    = int'(meta[3]);
    timing_per_symbol = int'(meta[4]);
    after_count       = int'(meta[5]);
    if (meta[5] == 32'hFFFF_FFFF || symbols < 1 || 2 * setup_count > SETUP_CAPACITY
        || symbols * re_per_symbol > LANE_CAPACITY || symbols * est_per_symbol > LANE_CAPACITY
        || symbols * timing_per_symbol > TIMING_CAPACITY || 3 * after_count > AFTER_CAPACITY)
      fail($sformatf("case %s: meta.hex missing or out of range", name));
    $readmemh({folder, "/setup.hex"}, setup_words);
    for (int k = 0; k < 4; k++) begin
      $readmemh($sformatf("%s/lane%0d.hex", folder, k), lane_words, k * LANE_CAPACITY);
      $readmemh($sformatf("%s/est%0d.hex", folder, k), est_words, k * LANE_CAPACITY);
    end
    $readmemh({folder, "/timing.hex"}, timing_words);
    if (after_count > 0) $readmemh({folder, "/after.hex"}, after_words);
    $display("case %s: %0d setup writes, %0d symbols, %0d RE and %0d estimate words a lane, %0d subbands, %0d after-checks",
             name, setup_count, symbols, re_per_symbol, est_per_symbol, timing_per_symbol, after_count);
  endtask

  // ---- RE lanes -------------------------------------------------------------
  logic [3:0]  lanes_on;
  int          lane_sent   [4];
  int          lane_limit  [4];
  int          lane_held   [4];
  int          starve_lane;
  int          starve_gap  [4];
  int          starve_burst[4];
  int          handshakes_in_reset;

  // throughput figures
  longint      first_accept;
  longint      subband_accept [4];
  longint      subband_interval;
  longint      symbol_end;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      automatic bit accepted = re_valid[k] && re_ready[k];
      automatic int next = lane_sent[k];

      if (re_valid[k] && !re_ready[k] && rst_n) lane_held[k]++;

      if (accepted) begin
        automatic int in_symbol = next % re_per_symbol;
        last_progress = cycle;
        if (!rst_n) handshakes_in_reset++;
        if (next == 0 && first_accept < 0) first_accept = cycle;
        if (in_symbol % 256 == 0) begin
          if (in_symbol / 256 >= 3 && cycle - subband_accept[k] > subband_interval)
            subband_interval = cycle - subband_accept[k];
          subband_accept[k] = cycle;
        end
        next = next + 1;
        lane_sent[k] = next;
      end

      // starved lane: short bursts between long gaps
      if (k == starve_lane) begin
        if (accepted) begin
          starve_burst[k] = starve_burst[k] - 1;
          if (starve_burst[k] <= 0) begin
            starve_gap[k]   = 150 + int'($urandom_range(0, 1100));
            starve_burst[k] = 1 + int'($urandom_range(0, 47));
          end
        end else if (!re_valid[k] && starve_gap[k] > 0) begin
          starve_gap[k] = starve_gap[k] - 1;
        end
      end

      // a word offered stays until it is taken
      if (!lanes_on[k]) begin
        re_valid[k] <= 1'b0;
      end else if (!(re_valid[k] && !accepted)) begin
        if (next < lane_limit[k] && !(k == starve_lane && starve_gap[k] > 0)) begin
          re_valid[k]        <= 1'b1;
          re_data[32*k +: 32] <= lane_words[k * LANE_CAPACITY + next];
        end else begin
          re_valid[k] <= 1'b0;
        end
      end
    end
  end

  // ---- output checkers ------------------------------------------------------
  int     est_seen [4];
  logic [31:0] est_held [4];
  bit     est_held_known [4];
  int     est_total;
  int     timing_seen;
  int     timing_total;
  int     est_run;
  bit     est_run_void;
  longint est_run_start;
  longint timing_at;
  longint reset_low_edges;
  longint reset_high_edges;
  bit     reset_acted;

  always @(posedge clk) begin
    // reset quiet window: from the third edge with rst_n low to the third after release
    if (!rst_n) begin
      reset_low_edges  = reset_low_edges + 1;
      reset_high_edges = 0;
      if (reset_low_edges >= 3) reset_acted = 1'b1;
    end else begin
      reset_high_edges = reset_high_edges + 1;
    end
    if ((!rst_n && reset_low_edges >= 3) || (rst_n && reset_acted && reset_high_edges <= 3)) begin
      if (re_ready != 4'b0000 || est_valid != 4'b0000 || timing_valid)
        fail($sformatf("outputs active in core reset: re_ready %b est_valid %b timing_valid %b (edge %0d low, %0d high)",
                       re_ready, est_valid, timing_valid, reset_low_edges, reset_high_edges));
    end
    if (rst_n && reset_high_edges > 3) begin
      reset_acted      = 1'b0;
      reset_low_edges = 0;
    end

    if (checking) begin
      // lanes in lockstep, 256 words a subband
      if (est_valid != 4'b0000 && est_valid != 4'b1111)
        fail($sformatf("est_valid %b: lanes not in step at estimate %0d", est_valid, est_seen[0]));
      if (!rst_n) begin
        est_run       = 0;
        est_run_void  = 1'b1;
        est_run_start = -1;
        timing_at     = -1;
      end else if (est_valid[0]) begin
        if (est_run == 0) begin
          if (est_run_start >= 0 && cycle - est_run_start < 640)
            fail($sformatf("subband estimates %0d cycles after the previous ones at estimate %0d",
                           cycle - est_run_start, est_seen[0]));
          est_run_start = cycle;
        end
        est_run = est_run + 1;
        if (est_run > 256)
          fail($sformatf("estimate run longer than 256 cycles at estimate %0d", est_seen[0]));
      end else begin
        if (est_run != 0 && !est_run_void && est_run != 256)
          fail($sformatf("estimate run of %0d cycles ending at estimate %0d", est_run, est_seen[0]));
        est_run      = 0;
        est_run_void = 1'b0;
      end

      for (int k = 0; k < 4; k++) begin
        if (est_valid[k]) begin
          automatic logic [31:0] actual = est_data[32*k +: 32];
          automatic int index = est_seen[k];
          last_progress = cycle;
          if (index >= est_total)
            fail($sformatf("lane %0d: extra estimate word %0d, actual %08h", k, index, actual));
          else if (actual !== est_words[k * LANE_CAPACITY + index])
            fail($sformatf("lane %0d estimate %0d (symbol %0d subband %0d stream %0d subcarrier %0d): expected %08h actual %08h",
                           k, index, index / est_per_symbol, (index % est_per_symbol) / 256,
                           (index % 256) / 64, index % 64, est_words[k * LANE_CAPACITY + index], actual));
          est_seen[k] = index + 1;
          if (index + 1 == est_per_symbol) symbol_end = cycle;
        end
      end

      // est_data is unknown after a core reset, so its hold is judged from the
      // first estimate after each reset on
      for (int k = 0; k < 4; k++) begin
        if (!rst_n) begin
          est_held_known[k] = 1'b0;
        end else if (est_valid[k]) begin
          est_held[k]       = est_data[32*k +: 32];
          est_held_known[k] = 1'b1;
        end else if (est_held_known[k] && est_data[32*k +: 32] !== est_held[k]) begin
          fail($sformatf("lane %0d: est_data changed from %08h to %08h with est_valid low, after estimate %0d",
                         k, est_held[k], est_data[32*k +: 32], est_seen[k]));
        end
      end

      if (timing_valid) begin
        last_progress = cycle;
        if (timing_at >= 0 && cycle - timing_at < 640)
          fail($sformatf("timing word %0d only %0d cycles after the previous one", timing_seen, cycle - timing_at));
        timing_at = cycle;
        if (timing_seen >= timing_total)
          fail($sformatf("extra timing word %0d, actual %08h", timing_seen, timing_data));
        else if (timing_data !== timing_words[timing_seen])
          fail($sformatf("timing word %0d: expected %08h actual %08h (ue %0d subband %0d peak %0d ramp %04h)",
                         timing_seen, timing_words[timing_seen], timing_data, timing_data[31:30],
                         timing_data[29:24], timing_data[23:18], timing_data[15:0]));
        timing_seen = timing_seen + 1;
      end
    end
  end

  // ---- AHB monitor ----------------------------------------------------------
  longint hreset_edges;
  bit     ahb_known;
  bit     data_phase;
  bit     error_first;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges = hreset_edges + 1;
      if (hreset_edges >= 2 && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB slave in reset drives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      ahb_known   = 1'b1;
      data_phase  = 1'b0;
      error_first = 1'b0;
    end else begin
      hreset_edges = 0;
      if (ahb_known) begin
        if (!data_phase && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("AHB slave not ready or in error with no transfer: hreadyout %b hresp %b",
                         ahb_hreadyout, ahb_hresp));
        if (data_phase) begin
          if (ahb_hresp && ahb_hreadyout && !error_first)
            fail("AHB ERROR response without its first cycle");
          if (error_first && !(ahb_hresp && ahb_hreadyout))
            fail($sformatf("AHB ERROR response broken after its first cycle: hreadyout %b hresp %b",
                           ahb_hreadyout, ahb_hresp));
          error_first = ahb_hresp && !ahb_hreadyout;
          if (ahb_hreadyout) data_phase = 1'b0;
        end
        if (ahb_hsel && ahb_htrans[1] && ahb_hready) data_phase = 1'b1;
      end
    end
  end

  // ---- AHB master -----------------------------------------------------------
  // A nonblocking assignment that a task makes before it waits again can be lost
  // in Verilator, so the bus is driven by blocking assignments on the falling edge.
  int ahb_taken;
  bit ahb_aligned;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  endtask

  // One NONSEQ transfer, its address phase from the next falling edge (or at once
  // when ahb_aligned is set). A transfer cut by hresetn returns aborted.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, output bit aborted);
    int waits;
    rdata   = 32'h0;
    error   = 1'b0;
    aborted = 1'b0;
    if (!ahb_aligned) @(negedge hclk);
    ahb_aligned = 1'b0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    waits      = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        @(negedge hclk);
        ahb_idle();
        return;
      end
      if (ahb_hready) break;
      waits = waits + 1;
      if (waits > AHB_WAIT_LIMIT)
        fail($sformatf("AHB address phase of %04h not taken in %0d hclk cycles", address, waits));
    end
    ahb_taken = ahb_taken + 1;

    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      waits = waits + 1;
      if (waits > AHB_WAIT_LIMIT)
        fail($sformatf("AHB %s of %04h not answered in %0d hclk cycles", write ? "write" : "read", address, waits));
    end
    last_progress = cycle;
  endtask

  // Incrementing burst of word beats, pipelined, each beat answered in turn.
  task automatic ahb_burst(input bit write, input logic [15:0] start, input int beats,
                           input logic [31:0] wdata [8], output logic [31:0] rdata [8],
                           output bit error);
    int address_beat;
    int data_beat;
    int done;
    error        = 1'b0;
    address_beat = 0;
    data_beat    = -1;
    done         = 0;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = start;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    while (done < beats) begin
      @(posedge hclk);
      if (ahb_hready) begin
        if (data_beat >= 0) begin
          rdata[data_beat] = ahb_hrdata;
          error            = error | ahb_hresp;
          done             = done + 1;
        end
        data_beat    = address_beat < beats ? address_beat : -1;
        address_beat = address_beat + 1;
      end
      if (done < beats) begin
        @(negedge hclk);
        if (data_beat >= 0) ahb_hwdata = write ? wdata[data_beat] : 32'hDEAD_BEEF;
        if (address_beat < beats) begin
          ahb_htrans = 2'b11;
          ahb_haddr  = start + 16'(4 * address_beat);
        end else begin
          ahb_idle();
        end
      end
    end
    last_progress = cycle;
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB read of %04h: %s", address, aborted ? "aborted" : "ERROR response"));
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, size, 32'h0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB read of %04h: %s", address, aborted ? "aborted" : "ERROR response"));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB read of %04h: expected %08h actual %08h", address, expected & mask, data));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB write of %08h to %04h: %s", data, address, aborted ? "aborted" : "ERROR response"));
    else
      shadow_write(address, data);
  endtask

  task automatic ahb_write_error(input logic [15:0] address, input logic [31:0] data,
                                 input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, size, data, unused, error, aborted);
    if (!error || aborted)
      fail($sformatf("AHB write of %08h (size %0d) to %04h: expected ERROR, got %s",
                     data, size, address, aborted ? "abort" : "OKAY"));
  endtask

  task automatic ahb_read_error(input logic [15:0] address);
    logic [31:0] data;
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error, aborted);
    if (!error || aborted)
      fail($sformatf("AHB read of %04h: expected ERROR, got %s", address, aborted ? "abort" : "OKAY"));
  endtask

  // ---- register shadow ------------------------------------------------------
  logic [31:0] ue_shadow    [4][6];
  logic [31:0] shape_shadow [64];
  bit          shape_known  [64];

  function automatic logic [15:0] ue_address(input int ue, input int register);
    return ADDR_UE + 16'(32 * ue + 4 * register);
  endfunction

  function automatic logic [15:0] sequence_address(input int word, input bit upper);
    return ADDR_SEQUENCE + 16'(8 * word + (upper ? 4 : 0));
  endfunction

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= ADDR_UE && address < ADDR_UE + 16'h0080 && address[4:2] < 3'd6)
      ue_shadow[int'(address[6:5])][address[4:2]] = data & UE_MASK[address[4:2]];
    if (address >= ADDR_SHAPE && address < ADDR_SHAPE + 16'h0100) begin
      shape_shadow[address[7:2]] = data & SHAPE_MASK;
      shape_known[address[7:2]]  = 1'b1;
    end
  endtask

  task automatic shadow_clear();
    for (int u = 0; u < 4; u++)
      for (int r = 0; r < 6; r++)
        ue_shadow[u][r] = 32'h0;
  endtask

  function automatic int ue_subbands(input int ue);
    int prb;
    prb = int'(ue_shadow[ue][REG_CFG][24:16]);
    return (6 * prb + 63) / 64;
  endfunction

  // pool words a table UE reads, over whole subbands
  function automatic bit pool_word_used(input int word);
    for (int u = 0; u < 4; u++) begin
      if (ue_shadow[u][REG_CFG][0] && ue_shadow[u][REG_CFG][1]) begin
        automatic int first = int'(ue_shadow[u][REG_BASE][11:0]);
        automatic int count = 64 * ue_subbands(u);
        for (int n = 0; n < count; n += 4)
          if (((first + n) % 4096) / 4 == word || ((first + n + 3) % 4096) / 4 == word) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---- resets ---------------------------------------------------------------
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    release_core_reset();
    repeat (12) @(posedge clk);
  endtask

  // ---- symbol sequencing ----------------------------------------------------
  bit lanes_gated;
  bit profile_checks;

  task automatic clear_counters();
    for (int k = 0; k < 4; k++) begin
      lane_sent[k]      = 0;
      lane_limit[k]     = 0;
      lane_held[k]      = 0;
      est_seen[k]       = 0;
      subband_accept[k] = 0;
    end
    timing_seen      = 0;
    first_accept     = -1;
    subband_interval = 0;
    symbol_end       = 0;
    est_total        = symbols * est_per_symbol;
    timing_total     = symbols * timing_per_symbol;
  endtask

  task automatic run_setup();
    for (int i = 0; i < setup_count; i++)
      ahb_write(setup_words[2*i][15:0], setup_words[2*i+1]);
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int polls = 0; polls < 400; polls++) begin
      ahb_read(ADDR_STATUS, status);
      if (!status[0]) return;
      repeat (20) @(posedge hclk);
    end
    fail("STATUS.BUSY stays 1");
  endtask

  task automatic wait_timing(input int count);
    while (timing_seen < count && !failed) @(posedge clk);
  endtask

  task automatic start_symbol(input int symbol);
    for (int k = 0; k < 4; k++)
      lane_limit[k] = lanes_gated ? (symbol + 1) * re_per_symbol : symbols * re_per_symbol;
    lanes_on = 4'b1111;
    ahb_write(ADDR_CTRL, 32'h1);
    $display("symbol %0d started at cycle %0d", symbol, cycle);
  endtask

  // The timing words give each UE's last refit, from which the ramp and center
  // written at symbol end follow.
  task automatic check_symbol_end(input int symbol);
    logic [31:0] last_word [4];
    bit          seen      [4];
    logic [31:0] data;

    ahb_check(ADDR_STATUS, {16'(symbol + 1), 8'(timing_per_symbol), 8'h00});
    ahb_check(ADDR_CTRL, 32'h0);

    for (int u = 0; u < 4; u++) seen[u] = 1'b0;
    for (int i = symbol * timing_per_symbol; i < (symbol + 1) * timing_per_symbol; i++) begin
      last_word[timing_words[i][31:30]] = timing_words[i];
      seen[timing_words[i][31:30]]      = 1'b1;
    end

    for (int u = 0; u < 4; u++) begin
      if (ue_shadow[u][REG_CFG][0] && seen[u]) begin
        automatic int       peak     = int'(last_word[u][23:18]);
        automatic logic [15:0] ramp_new = last_word[u][15:0];
        automatic int       delta    = int'(signed'(16'(ramp_new - ue_shadow[u][REG_RAMP][15:0])));
        automatic int       center   = (peak - ((delta + 8) >>> 4)) & 63;
        if (delta < -520 || delta > 504)
          fail($sformatf("ue %0d: ramp change %0d out of range (ramp %04h to %04h)",
                         u, delta, ue_shadow[u][REG_RAMP][15:0], ramp_new));
        if (profile_checks) check_profile(u, peak, delta);
        ue_shadow[u][REG_RAMP]   = {16'h0, ramp_new};
        ue_shadow[u][REG_CENTER] = 32'(center);
      end
      for (int r = 0; r < 6; r++)
        ahb_check(ue_address(u, r), ue_shadow[u][r]);
    end

    for (int i = 0; i < after_count; i++) begin
      if (int'(after_words[3*i]) == symbol) begin
        ahb_read(after_words[3*i+1][15:0], data);
        if (data !== after_words[3*i+2])
          fail($sformatf("after-check %0d (symbol %0d) of %04h: expected %08h actual %08h",
                         i, symbol, after_words[3*i+1][15:0], after_words[3*i+2], data));
      end
    end
  endtask

  // Refit from the combined profile as read back, against the last timing word.
  task automatic check_profile(input int ue, input int peak, input int delta);
    logic [31:0] value [64];
    int best;
    int p0;
    int pm;
    int pp;
    int num;
    int den;
    int fraction;
    int shift;
    for (int t = 0; t < 64; t++) begin
      ahb_read(ADDR_PROFILE + 16'(4 * (64 * ue + t)), value[t]);
      if ((value[t] & ~PROFILE_MASK) != 0)
        fail($sformatf("ue %0d profile tap %0d: unused bits set in %08h", ue, t, value[t]));
    end
    best = 0;
    for (int t = 1; t < 64; t++)
      if (value[t] > value[best]) best = t;
    p0  = int'(value[best]);
    pm  = int'(value[(best + 63) % 64]);
    pp  = int'(value[(best + 1) % 64]);
    num = pp - pm;
    den = 2 * (2 * p0 - pm - pp);
    if (den == 0) fraction = 0;
    else if (num < 0) fraction = -((16 * -num) / den);
    else fraction = (16 * num) / den;
    shift = best >= 32 ? best - 64 : best;
    if (best != peak || 16 * shift + fraction != delta)
      fail($sformatf("ue %0d profile: peak %0d change %0d from the read profile, timing report gives peak %0d change %0d",
                     ue, best, 16 * shift + fraction, peak, delta));
  endtask

  task automatic wait_all_estimates();
    for (int k = 0; k < 4; k++)
      while (est_seen[k] < est_total && !failed) @(posedge clk);
  endtask

  task automatic finish_case();
    logic [31:0] status;
    wait_all_estimates();
    repeat (800) @(posedge clk);
    for (int k = 0; k < 4; k++)
      if (lane_sent[k] != symbols * re_per_symbol)
        fail($sformatf("lane %0d: %0d words accepted of %0d", k, lane_sent[k], symbols * re_per_symbol));
    if (timing_seen != timing_total)
      fail($sformatf("%0d timing words, expected %0d", timing_seen, timing_total));
    ahb_read(ADDR_STATUS, status);
    if (status[1]) fail("STATUS.OVERFLOW set");
  endtask

  // Setup, every symbol and its after-checks, and the final counts.
  task automatic run_case();
    clear_counters();
    run_setup();
    for (int s = 0; s < symbols; s++) begin
      wait_not_busy();
      if (s > 0) check_symbol_end(s - 1);
      start_symbol(s);
      wait_timing((s + 1) * timing_per_symbol);
    end
    wait_not_busy();
    check_symbol_end(symbols - 1);
    finish_case();
  endtask

  // ---- run: core reset alone ------------------------------------------------
  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int taken_mark;
    int word;
    longint low_since;

    load_case("small");
    clear_counters();
    run_setup();
    word = 900;
    if (pool_word_used(word)) fail("case small reads the pool word of this run");
    ahb_write(sequence_address(word, 1'b0), 32'h2468_ACE0);
    ahb_write(sequence_address(word, 1'b1), 32'h1357_9BDF);
    wait_not_busy();
    start_symbol(0);

    // mid-traffic, with a write waiting for the core that would otherwise be served
    while (lane_sent[0] < 560 && !failed) @(posedge clk);
    taken_mark = ahb_taken;
    fork
      begin
        ahb_transfer(1'b1, sequence_address(word, 1'b1), 3'd2, 32'hFDB9_7531, data, error, aborted);
        if (!error || aborted) fail("write waiting at core reset did not end with ERROR");
      end
      begin
        wait (ahb_taken > taken_mark);
        @(posedge hclk);
        handshakes_in_reset = 0;
        assert_core_reset();
        low_since = cycle;
      end
    join
    $display("handshakes after rst_n fell: %0d (lanes at %0d %0d %0d %0d)",
             handshakes_in_reset, lane_sent[0], lane_sent[1], lane_sent[2], lane_sent[3]);
    if (handshakes_in_reset > 8) fail("words accepted after the core reset took effect");

    // accesses during reset
    ahb_read_error(ADDR_ID);
    ahb_read_error(sequence_address(word, 1'b1));
    ahb_write_error(ue_address(1, REG_BASE), 32'h0000_0ABC);
    while (cycle - low_since < 40) @(posedge clk);

    // access in the first hclk cycle after release
    @(posedge hclk);
    #(hclk_period * 0.3);
    rst_n    = 1'b1;
    lanes_on = 4'b0000;
    ahb_transfer(1'b0, ADDR_ID, 3'd2, 32'h0, data, error, aborted);
    if (!error || aborted) fail("read at the first hclk edge after rst_n rose did not end with ERROR");
    ahb_check(ADDR_ID, ID_VALUE);

    // every configuration register back at zero
    shadow_clear();
    ahb_check(ADDR_STATUS, 32'h0);
    ahb_check(ADDR_CTRL, 32'h0);
    for (int u = 0; u < 4; u++)
      for (int r = 0; r < 6; r++)
        ahb_check(ue_address(u, r), 32'h0);

    // the cut write was performed before the reset or not at all
    ahb_check(sequence_address(word, 1'b0), 32'h2468_ACE0);
    ahb_read(sequence_address(word, 1'b1), data);
    if (data !== 32'h1357_9BDF && data !== 32'hFDB9_7531)
      fail($sformatf("pool word %0d upper half after the cut write: %08h", word, data));

    // second reset, access at the second hclk edge after release
    assert_core_reset();
    repeat (24) @(posedge clk);
    @(posedge hclk);
    #(hclk_period * 0.3);
    rst_n = 1'b1;
    @(posedge hclk);
    ahb_transfer(1'b0, ADDR_ID, 3'd2, 32'h0, data, error, aborted);
    if (!error || aborted) fail("read at the second hclk edge after rst_n rose did not end with ERROR");
    ahb_check(ADDR_ID, ID_VALUE);

    // the whole case after reset, with stale profiles in the partitions
    run_case();
  endtask

  // ---- run: AHB reset alone -------------------------------------------------
  task automatic run_ahb_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int taken_mark;
    int word_a;
    int word_b;
    int free_ue;

    load_case("small");
    clear_counters();
    run_setup();

    word_a = 1001;
    word_b = 1002;
    if (pool_word_used(word_a) || pool_word_used(word_b)) fail("case small reads the pool words of this run");
    free_ue = -1;
    for (int u = 3; u >= 0; u--)
      if (!ue_shadow[u][REG_CFG][0] && free_ue < 0) free_ue = u;
    if (free_ue < 0) fail("case small leaves no UE free");
    if (!shape_known[10]) fail("case small leaves shape 10 unwritten");

    ahb_write(sequence_address(word_a, 1'b0), 32'h1111_2222);
    ahb_write(sequence_address(word_a, 1'b1), 32'h3333_4444);
    wait_not_busy();
    start_symbol(0);

    // Mid-traffic and mid-access. Estimates leave while the second pass still
    // reads weights, so the shape write waits for the core, and it rewrites the
    // value in use.
    while (est_seen[0] < 20 && !failed) @(posedge clk);
    taken_mark = ahb_taken;
    fork
      begin
        ahb_transfer(1'b1, ADDR_SHAPE + 16'd40, 3'd2, shape_shadow[10], data, error, aborted);
        if (error) fail("write cut by hresetn ended with ERROR");
      end
      begin
        wait (ahb_taken > taken_mark);
        @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    $display("hresetn asserted at estimate %0d, lanes at %0d %0d %0d %0d", est_seen[0],
             lane_sent[0], lane_sent[1], lane_sent[2], lane_sent[3]);
    repeat (10) @(posedge hclk);

    // transfer at the first edge after release
    @(negedge hclk);
    hresetn     = 1'b1;
    ahb_aligned = 1'b1;
    ahb_write(sequence_address(word_b, 1'b1), 32'h7777_8888);
    ahb_check(sequence_address(word_b, 1'b1), 32'h7777_8888);
    ahb_check(sequence_address(word_b, 1'b0), 32'h1111_2222);
    ahb_check(sequence_address(word_a, 1'b0), 32'h1111_2222);
    ahb_check(sequence_address(word_a, 1'b1), 32'h3333_4444);
    ahb_check(ADDR_SHAPE + 16'd40, shape_shadow[10]);
    for (int u = 0; u < 4; u++)
      for (int r = 0; r < 4; r++)
        ahb_check(ue_address(u, r), ue_shadow[u][r]);

    wait_timing(timing_per_symbol);
    wait_not_busy();
    check_symbol_end(0);
    finish_case();

    // once more with the core idle, cutting a register write
    taken_mark = ahb_taken;
    fork
      begin
        ahb_transfer(1'b1, ue_address(free_ue, REG_BASE), 3'd2, 32'h0000_0123, data, error, aborted);
        if (error) fail("write cut by hresetn ended with ERROR");
      end
      begin
        wait (ahb_taken > taken_mark);
        @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn     = 1'b1;
    ahb_aligned = 1'b1;
    ahb_write(ue_address(free_ue, REG_RAMP), 32'h0000_BEEF);
    ahb_check(ue_address(free_ue, REG_RAMP), 32'h0000_BEEF);
    ahb_read(ue_address(free_ue, REG_BASE), data);
    if (data !== 32'h0 && data !== 32'h0000_0123)
      fail($sformatf("ue %0d base after the dropped write: %08h", free_ue, data));
    ahb_check(ADDR_STATUS, {16'd1, 8'(timing_per_symbol), 8'h00});
  endtask

  // ---- run: register and memory access rules --------------------------------
  localparam int SPARE_WORDS = 24;

  task automatic run_tables();
    logic [31:0] data;
    logic [31:0] old_lower;
    bit error;
    bit aborted;
    int free_ue;
    int table_used [4];
    int spare [SPARE_WORDS];
    int spares;
    int word_a;
    int word_b;
    int word_c;
    int rounds;
    logic [31:0] saved [6];
    logic [15:0] unmapped [14] = '{16'h000C, 16'h0010, 16'h0118, 16'h011C, 16'h0178, 16'h0180,
                                   16'h0FFC, 16'h1100, 16'h1FFC, 16'h2400, 16'h3FFC, 16'h6000,
                                   16'h8000, 16'hFFFC};

    load_case("pool");
    clear_counters();
    run_setup();
    for (int d = 0; d < 64; d++)
      if (!shape_known[d]) fail($sformatf("case pool leaves shape %0d unwritten", d));
    free_ue = -1;
    for (int u = 3; u >= 0; u--)
      if (!ue_shadow[u][REG_CFG][0] && free_ue < 0) free_ue = u;
    if (free_ue < 0) fail("case pool leaves no UE free");

    // spare pool words, first in the tables that hold the UE's sequence
    for (int t = 0; t < 4; t++) table_used[t] = 0;
    for (int u = 0; u < 4; u++)
      if (ue_shadow[u][REG_CFG][0] && ue_shadow[u][REG_CFG][1])
        for (int n = 0; n < 6 * int'(ue_shadow[u][REG_CFG][24:16]); n++)
          table_used[((int'(ue_shadow[u][REG_BASE][11:0]) + n) % 4096) / 1024]++;
    spares = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int w = 0; w < 1024; w += 7)
        if (spares < SPARE_WORDS && !pool_word_used(w) && ((table_used[w / 256] > 0) == (pass == 0))) begin
          automatic bit taken = 1'b0;
          for (int i = 0; i < spares; i++) if (spare[i] == w) taken = 1'b1;
          if (!taken) begin
            spare[spares] = w;
            spares++;
          end
        end
    if (spares < SPARE_WORDS) fail("not enough spare pool words");
    word_a = spare[0];
    word_b = spare[1];
    word_c = spare[2];

    // identification and sizes of reads
    ahb_check(ADDR_ID, ID_VALUE);
    ahb_check(ADDR_ID + 16'd3, ID_VALUE, 32'hFFFF_FFFF, 3'd0);
    ahb_check(ADDR_ID + 16'd2, ID_VALUE, 32'hFFFF_FFFF, 3'd1);
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_STATUS, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      ahb_read_error(unmapped[i]);
      ahb_write_error(unmapped[i], 32'hFFFF_FFFF);
    end

    // every field of a free UE
    for (int r = 0; r < 6; r++) saved[r] = ue_shadow[free_ue][r];
    for (int r = 0; r < 6; r++) begin
      automatic logic [31:0] ones = r == REG_CFG ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
      ahb_write(ue_address(free_ue, r), ones);
      ahb_check(ue_address(free_ue, r), ones & UE_MASK[r]);
      ahb_write(ue_address(free_ue, r), 32'h5A5A_A5A4 ^ 32'(r));
      ahb_check(ue_address(free_ue, r), (32'h5A5A_A5A4 ^ 32'(r)) & UE_MASK[r]);
    end
    ahb_check(ue_address(free_ue, REG_BASE) + 16'd1, ue_shadow[free_ue][REG_BASE], 32'hFFFF_FFFF, 3'd0);

    // narrow writes change nothing
    ahb_write_error(ue_address(free_ue, REG_BASE), 32'h0000_0FFF, 3'd0);
    ahb_write_error(ue_address(free_ue, REG_BASE) + 16'd2, 32'h0FFF_0FFF, 3'd1);
    ahb_write_error(ADDR_CTRL, 32'h1, 3'd0);
    ahb_check(ue_address(free_ue, REG_BASE), ue_shadow[free_ue][REG_BASE]);
    ahb_write_error(ADDR_SHAPE + 16'd8, 32'h0000_0000, 3'd1);
    ahb_check(ADDR_SHAPE + 16'd8, shape_shadow[2]);

    // lower halves wait in the staging register for an upper half
    ahb_read(sequence_address(word_a, 1'b0), old_lower);
    ahb_write(sequence_address(word_a, 1'b0), 32'hA0A0_0001);
    ahb_check(sequence_address(word_a, 1'b0), old_lower);
    ahb_write_error(sequence_address(word_a, 1'b0), 32'hBBBB_BBBB, 3'd0);
    ahb_write_error(sequence_address(word_b, 1'b1), 32'hCCCC_CCCC, 3'd1);
    ahb_write(sequence_address(word_b, 1'b1), 32'hB0B0_0002);
    ahb_check(sequence_address(word_b, 1'b0), 32'hA0A0_0001);
    ahb_check(sequence_address(word_b, 1'b1), 32'hB0B0_0002);
    ahb_check(sequence_address(word_a, 1'b0), old_lower);
    ahb_write(sequence_address(word_c, 1'b1), 32'hC0C0_0003);
    ahb_check(sequence_address(word_c, 1'b0), 32'hA0A0_0001);
    ahb_check(sequence_address(word_c, 1'b1), 32'hC0C0_0003);
    ahb_write(sequence_address(word_c, 1'b0), 32'hD0D0_0004);
    ahb_write(sequence_address(word_c, 1'b0), 32'hE0E0_0005);
    ahb_write(sequence_address(word_c, 1'b1), 32'hF0F0_0006);
    ahb_check(sequence_address(word_c, 1'b0), 32'hE0E0_0005);
    ahb_check(sequence_address(word_c, 1'b1), 32'hF0F0_0006);

    // the profile is read only
    ahb_read(ADDR_PROFILE + 16'h0104, data);
    ahb_write_error(ADDR_PROFILE + 16'h0104, ~data);
    ahb_check(ADDR_PROFILE + 16'h0104, data);

    // idle and busy transfers, and a transfer while the bus waits on another slave
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = ue_address(free_ue, REG_BASE);
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 32'h0000_0777;
    ahb_htrans = 2'b00;
    repeat (3) @(negedge hclk);
    ahb_htrans = 2'b01;
    repeat (2) @(negedge hclk);
    ahb_hready_hold = 1'b1;
    ahb_htrans      = 2'b10;
    repeat (3) @(negedge hclk);
    ahb_idle();
    @(negedge hclk);
    ahb_hready_hold = 1'b0;
    ahb_hsel        = 1'b0;
    ahb_htrans      = 2'b10;
    repeat (2) @(negedge hclk);
    ahb_idle();
    @(posedge hclk);
    ahb_check(ue_address(free_ue, REG_BASE), ue_shadow[free_ue][REG_BASE]);

    // bursts
    begin
      logic [31:0] beats_out [8];
      logic [31:0] beats_in  [8];
      for (int r = 0; r < 8; r++) beats_out[r] = 32'h0137_9BDF * (r + 3);
      beats_out[REG_CFG] = beats_out[REG_CFG] & ~32'h1;
      ahb_burst(1'b1, ue_address(free_ue, 0), 6, beats_out, beats_in, error);
      if (error) fail("burst write of a free UE ended with ERROR");
      for (int r = 0; r < 6; r++) shadow_write(ue_address(free_ue, r), beats_out[r]);
      ahb_burst(1'b0, ue_address(free_ue, 0), 6, beats_out, beats_in, error);
      if (error) fail("burst read of a free UE ended with ERROR");
      for (int r = 0; r < 6; r++)
        if (beats_in[r] !== ue_shadow[free_ue][r])
          fail($sformatf("burst read of ue %0d register %0d: expected %08h actual %08h",
                         free_ue, r, ue_shadow[free_ue][r], beats_in[r]));
      ahb_burst(1'b0, ADDR_SHAPE + 16'd32, 8, beats_out, beats_in, error);
      if (error) fail("burst read of shapes ended with ERROR");
      for (int d = 0; d < 8; d++)
        if (beats_in[d] !== shape_shadow[8 + d])
          fail($sformatf("burst read of shape %0d: expected %08h actual %08h", 8 + d, shape_shadow[8 + d], beats_in[d]));
    end

    for (int r = 0; r < 6; r++) ahb_write(ue_address(free_ue, r), saved[r]);

    // a write of 0 to CTRL starts nothing
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_STATUS, 32'h0);

    // a symbol with firmware traffic on the memories it reads
    wait_not_busy();
    start_symbol(0);
    ahb_check(ADDR_STATUS, 32'h1, 32'h0000_0001);
    ahb_write_error(ADDR_CTRL, 32'h1);
    ahb_write_error(ue_address(0, REG_CFG), ue_shadow[0][REG_CFG] ^ 32'h0001_0000);
    ahb_write_error(ue_address(0, REG_RAMP), 32'h0000_1234);
    ahb_write_error(ue_address(free_ue, REG_BASE), 32'h0000_0456);
    rounds = 0;
    while (timing_seen + 1 < timing_per_symbol && !failed) begin
      automatic int w = spare[3 + rounds % (SPARE_WORDS - 3)];
      automatic logic [31:0] lower = {16'(w), 16'(rounds)};
      automatic logic [31:0] upper = {16'(rounds), 16'(~w)};
      automatic int d = (7 * rounds) % 64;
      ahb_write(sequence_address(w, 1'b0), lower);
      ahb_write(sequence_address(w, 1'b1), upper);
      ahb_check(sequence_address(w, 1'b1), upper);
      ahb_check(sequence_address(w, 1'b0), lower);
      ahb_write(ADDR_SHAPE + 16'(4 * d), shape_shadow[d]);
      ahb_check(ADDR_SHAPE + 16'(4 * d), shape_shadow[d]);
      ahb_read(ADDR_PROFILE + 16'(4 * (64 * (rounds % 4) + d)), data);
      if ((data & ~PROFILE_MASK) != 0) fail($sformatf("profile read %08h has unused bits set", data));
      rounds++;
    end
    $display("firmware rounds during the symbol: %0d", rounds);
    wait_timing(timing_per_symbol);
    wait_not_busy();
    check_symbol_end(0);
    finish_case();
    ahb_check(ADDR_STATUS, {16'd1, 8'(timing_per_symbol), 8'h00});

    // a symbol with no enabled UE ends at once
    for (int u = 0; u < 4; u++)
      if (ue_shadow[u][REG_CFG][0]) ahb_write(ue_address(u, REG_CFG), ue_shadow[u][REG_CFG] & ~32'h1);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_not_busy();
    ahb_check(ADDR_STATUS, {16'd2, 8'd0, 8'h00});
    for (int u = 0; u < 4; u++)
      for (int r = 0; r < 6; r++)
        ahb_check(ue_address(u, r), ue_shadow[u][r]);
    repeat (800) @(posedge clk);

    // shape bits above the two weights
    ahb_write(ADDR_SHAPE + 16'd20, 32'hFFFF_FFFF);
    ahb_check(ADDR_SHAPE + 16'd20, SHAPE_MASK);
    ahb_write(ADDR_SHAPE + 16'd20, 32'h0);
    ahb_check(ADDR_SHAPE + 16'd20, 32'h0);
  endtask

  // ---- run: STATUS at the end of a symbol -----------------------------------
  // The read train keeps to the hclk edges of the CTRL.START write, while each
  // repeat starts the lanes a further third of a clk period after that write.
  // Over the repeats the reads are then taken in every clk cycle around the
  // symbol end. Reads stay READ_SPACING hclk cycles apart, so that no request
  // waits for the previous acknowledge and the core performs each read a fixed
  // few cycles after its address phase. The repeats take about 89000 cycles,
  // close to CYCLE_LIMIT.
  localparam int END_REPEATS  = 78;
  localparam int END_WINDOW   = 8;
  localparam int READ_SPACING = 10;
  localparam int TRAIN_READS  = 100;

  task automatic run_symbol_end();
    logic [31:0] saved_ramp   [4];
    logic [31:0] saved_center [4];
    int          reads_at     [longint];
    longint      first_idle;
    longint      last_busy;
    int          reads;

    load_case("symbol_end");
    clear_counters();
    run_setup();
    for (int u = 0; u < 4; u++) begin
      saved_ramp[u]   = ue_shadow[u][REG_RAMP];
      saved_center[u] = ue_shadow[u][REG_CENTER];
    end
    first_idle = CYCLE_LIMIT;
    last_busy  = -CYCLE_LIMIT;
    reads      = 0;

    for (int repeat_index = 0; repeat_index < END_REPEATS && !failed; repeat_index++) begin
      longint reference;

      // same ramp and center in every repeat
      if (repeat_index > 0) begin
        for (int u = 0; u < 4; u++) begin
          if (ue_shadow[u][REG_CFG][0]) begin
            ahb_write(ue_address(u, REG_RAMP), saved_ramp[u]);
            ahb_write(ue_address(u, REG_CENTER), saved_center[u]);
          end
        end
        clear_counters();
      end

      ahb_write(ADDR_CTRL, 32'h1);
      reference = -1;
      fork
        begin
          #(repeat_index * clk_period / 3.0);
          @(negedge clk);
          for (int k = 0; k < 4; k++) lane_limit[k] = re_per_symbol;
          lanes_on  = 4'b1111;
          reference = cycle;
        end
        begin
          int train_reads;
          int idle_reads;
          train_reads = 0;
          idle_reads  = 0;
          while (idle_reads < 3 && !failed) begin
            logic [31:0] status;
            longint      offset;
            int          taken_mark;

            // address phase in clk cycles after the lanes started
            taken_mark = ahb_taken;
            offset     = -CYCLE_LIMIT;
            fork
              ahb_read(ADDR_STATUS, status);
              begin
                wait (ahb_taken > taken_mark);
                if (reference >= 0) offset = cycle - reference;
              end
              repeat (READ_SPACING) @(posedge hclk);
            join
            reads++;
            train_reads++;

            if (status[0] && status[31:16] !== 16'(repeat_index))
              fail($sformatf("repeat %0d: STATUS %08h with BUSY 1, expected SYMBOLS %0d",
                             repeat_index, status, repeat_index));
            if (!status[0] && status[31:16] !== 16'(repeat_index + 1))
              fail($sformatf("repeat %0d: STATUS %08h with BUSY 0, expected SYMBOLS %0d",
                             repeat_index, status, repeat_index + 1));
            if (offset >= 0) begin
              reads_at[offset]++;
              if (status[0] && offset > last_busy) last_busy = offset;
              if (!status[0] && offset < first_idle) first_idle = offset;
            end
            if (!status[0]) idle_reads++;
            if (train_reads > TRAIN_READS) fail($sformatf("repeat %0d: STATUS.BUSY stays 1", repeat_index));
          end
        end
      join

      wait_timing(timing_per_symbol);
      wait_all_estimates();
      lanes_on = 4'b0000;
      if (repeat_index == 0) check_symbol_end(0);
    end
    finish_case();

    // reach of the reads
    if (first_idle == CYCLE_LIMIT) fail("no read returned STATUS.BUSY 0");
    for (longint offset = first_idle - END_WINDOW; offset <= first_idle + END_WINDOW; offset++)
      if (!reads_at.exists(offset))
        fail($sformatf("no read taken %0d cycles after the lanes started (first read with BUSY 0 at %0d)",
                       offset, first_idle));
    $display("%0d STATUS reads in %0d repeats, last with BUSY 1 taken %0d and first with BUSY 0 taken %0d cycles after the lanes started",
             reads, END_REPEATS, last_busy, first_idle);
  endtask

  // ---- main -----------------------------------------------------------------
  initial begin
    failed              = 1'b0;
    checking            = 1'b0;
    cycle               = 0;
    last_progress       = 0;
    rst_n               = 1'b0;
    hresetn             = 1'b0;
    re_valid            = 4'b0000;
    re_data             = '0;
    ahb_hsel            = 1'b0;
    ahb_haddr           = 16'h0;
    ahb_htrans          = 2'b00;
    ahb_hwrite          = 1'b0;
    ahb_hsize           = 3'd2;
    ahb_hwdata          = 32'h0;
    ahb_hready_hold     = 1'b0;
    scan_en             = 1'b0;
    scan_mode           = 1'b0;
    scan_in             = '0;
    lanes_on            = 4'b0000;
    lanes_gated         = 1'b1;
    profile_checks      = 1'b1;
    starve_lane         = -1;
    ahb_taken           = 0;
    ahb_aligned         = 1'b0;
    hreset_edges        = 0;
    ahb_known           = 1'b0;
    data_phase          = 1'b0;
    error_first         = 1'b0;
    reset_low_edges     = 0;
    reset_high_edges    = 0;
    reset_acted         = 1'b0;
    est_run             = 0;
    est_run_void        = 1'b1;
    est_run_start       = -1;
    timing_at           = -1;
    handshakes_in_reset = 0;
    re_per_symbol       = 1;
    est_per_symbol      = 1;
    symbols             = 0;
    clear_counters();
    for (int k = 0; k < 4; k++) begin
      starve_gap[k]     = 0;
      starve_burst[k]   = 1;
      est_held_known[k] = 1'b0;
    end
    for (int d = 0; d < 64; d++) begin
      shape_shadow[d] = 32'h0;
      shape_known[d]  = 1'b0;
    end
    shadow_clear();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";

    power_on_reset();
    checking = 1'b1;
    last_progress = cycle;

    case (test_name)
      "workload": begin
        profile_checks = 1'b0;
        load_case("workload");
        run_case();
        $display("FIGURE subband_cycles %0d", subband_interval);
        $display("FIGURE symbol_cycles %0d", symbol_end - first_accept);
      end
      "backpressure": begin
        profile_checks = 1'b0;
        starve_lane    = 2;
        load_case("small");
        run_case();
        for (int k = 0; k < 4; k++)
          $display("lane %0d: %0d words accepted, %0d cycles held off by re_ready", k, lane_sent[k], lane_held[k]);
      end
      "fractional": begin
        load_case("fractional");
        run_case();
      end
      "core_reset":   run_core_reset();
      "ahb_reset":    run_ahb_reset();
      "short": begin
        load_case("short");
        run_case();
      end
      "tables":       run_tables();
      "pool": begin
        load_case("pool");
        run_case();
      end
      "full_scale": begin
        load_case("full_scale");
        run_case();
      end
      "symbol_end":   run_symbol_end();
      "multi": begin
        // the lanes run ahead into the second symbol
        lanes_gated = 1'b0;
        load_case("multi");
        run_case();
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (!failed) begin
      $display("run %s: %0d estimate words a lane, %0d timing words, %0d cycles", test_name,
               est_seen[0], timing_seen, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
