// ==========================================================================
// trickle_tb.sv
// Base stream offered in trickles against the case vectors
// ==========================================================================

`timescale 1ns/1ps

module trickle_tb;

    // ======================================================================
    // Constants
    // ======================================================================

    localparam int SOURCE_BEATS = 162;
    localparam int BASE_BEATS   = 81;
    localparam int WAIT_MAX     = 11;
    localparam int CYCLE_LIMIT  = 40000;

    // ======================================================================
    // Clocks
    // ======================================================================

    logic   clk        = 1'b0;
    logic   reg_clk    = 1'b0;
    real    clk_period = 0.8888;
    longint cycle      = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 0.8888;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // reg_clk at 5.0 ns with a phase offset of 1.3 ns
    initial begin
        #1.3;
        forever begin
            #2.5;
            reg_clk = 1'b1;
            #2.5;
            reg_clk = 1'b0;
        end
    end

    // ======================================================================
    // Design
    // ======================================================================

    logic         rst_n     = 1'b0;
    logic         reg_rst_n = 1'b0;

    logic [127:0] source_tdata;
    logic         source_tvalid;
    logic         source_tready;
    logic         source_tlast;
    logic [2:0]   source_tuser;
    logic [63:0]  base_tdata;
    logic         base_tvalid;
    logic         base_tready;
    logic         base_tlast;
    logic [127:0] temporal_in_tdata;
    logic         temporal_in_tvalid;
    logic         temporal_in_tready;
    logic         temporal_in_tlast;
    logic [127:0] temporal_out_tdata;
    logic         temporal_out_tvalid;
    logic         temporal_out_tready;
    logic         temporal_out_tlast;
    logic [127:0] l2_data;
    logic         l2_valid;
    logic         l2_ready;
    logic         l2_last;
    logic         l2_refresh;
    logic [63:0]  l1_data;
    logic         l1_valid;
    logic         l1_ready;
    logic         l1_last;
    logic         reg_req;
    logic         reg_we;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [15:0]  scan_out;

    geoduck_res dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .reg_clk             (reg_clk),
        .reg_rst_n           (reg_rst_n),
        .source_tdata        (source_tdata),
        .source_tvalid       (source_tvalid),
        .source_tready       (source_tready),
        .source_tlast        (source_tlast),
        .source_tuser        (source_tuser),
        .base_tdata          (base_tdata),
        .base_tvalid         (base_tvalid),
        .base_tready         (base_tready),
        .base_tlast          (base_tlast),
        .temporal_in_tdata   (temporal_in_tdata),
        .temporal_in_tvalid  (temporal_in_tvalid),
        .temporal_in_tready  (temporal_in_tready),
        .temporal_in_tlast   (temporal_in_tlast),
        .temporal_out_tdata  (temporal_out_tdata),
        .temporal_out_tvalid (temporal_out_tvalid),
        .temporal_out_tready (temporal_out_tready),
        .temporal_out_tlast  (temporal_out_tlast),
        .l2_data             (l2_data),
        .l2_valid            (l2_valid),
        .l2_ready            (l2_ready),
        .l2_last             (l2_last),
        .l2_refresh          (l2_refresh),
        .l1_data             (l1_data),
        .l1_valid            (l1_valid),
        .l1_ready            (l1_ready),
        .l1_last             (l1_last),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .test_mode           (1'b0),
        .scan_en             (1'b0),
        .scan_in             (16'd0),
        .scan_out            (scan_out)
    );

    // ======================================================================
    // Failures
    // ======================================================================

    int bench_errors = 0;

    task automatic error(input string text);
        bench_errors++;
        if (bench_errors <= 20)
            $display("BENCH ERROR at %0t: %s", $time, text);
    endtask

    // ======================================================================
    // Case
    // ======================================================================

    logic [31:0]  meta        [0:8191];
    logic [47:0]  regs        [0:8191];
    logic [31:0]  tiles       [0:8191];
    logic [67:0]  base_file   [0:8191];

    int source_count;
    int base_count;
    int temporal_in_count;
    int l1_count;
    int l2_count;
    int temporal_out_count;
    int write_count;
    int tile_count;
    int plane_count;
    int plane_first_beat [0:255];

    function automatic string case_file(input string file);
        string folder;
        string name;
        if (!$value$plusargs("case_dir=%s", folder))
            folder = "tests/cases";
        if (!$value$plusargs("case=%s", name))
            name = "workload";
        return {folder, "/", name, "/", file};
    endfunction

    task automatic load_case();
        for (int i = 0; i < 8192; i++) begin
            meta[i]      = '0;
            regs[i]      = '0;
            tiles[i]     = '0;
            base_file[i] = '0;
        end
        $readmemh(case_file("meta.hex"), meta);
        $readmemh(case_file("regs.hex"), regs);
        $readmemh(case_file("tiles.hex"), tiles);
        $readmemh(case_file("base.hex"), base_file);

        source_count       = meta[0];
        base_count         = meta[1];
        temporal_in_count  = meta[2];
        l1_count           = meta[3];
        l2_count           = meta[4];
        temporal_out_count = meta[5];
        write_count        = meta[6];
        tile_count         = meta[7];
        plane_count        = meta[8];

        if (tile_count == 0 || tile_count * SOURCE_BEATS != source_count || tile_count * BASE_BEATS != base_count
            || plane_count == 0 || write_count == 0)
            error($sformatf("case %s is empty or inconsistent (tiles %0d, source %0d, base %0d)",
                            case_file(""), tile_count, source_count, base_count));

        for (int p = 0; p < 256; p++)
            plane_first_beat[p] = source_count;
        for (int k = tile_count - 1; k >= 0; k--)
            if (tiles[k][1])
                plane_first_beat[tiles[k][31:16]] = k * SOURCE_BEATS;
    endtask

    // ======================================================================
    // Registers
    // ======================================================================

    logic registers_armed = 1'b0;

    register_master u_registers (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .armed         (registers_armed),
        .ack_bound     (12),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .errors        (),
        .acks          (),
        .worst_latency (),
        .last_latency  (),
        .ack_time      ()
    );

    // Every write of plane p is acknowledged before the first source beat
    // of plane p is offered, and for p of 1 or more starts only after the
    // first source beat of plane p - 1 has been accepted.
    int planes_written = 0;
    int source_limit;

    always_comb
        source_limit = planes_written >= plane_count ? source_count : plane_first_beat[planes_written];

    task automatic register_traffic();
        int entry = 0;
        for (int p = 0; p < plane_count; p++) begin
            while (p > 0 && source_index <= plane_first_beat[p - 1])
                @(posedge reg_clk);
            while (entry < write_count && regs[entry][47:40] == p) begin
                u_registers.write(regs[entry][39:32], regs[entry][31:0]);
                entry++;
            end
            planes_written = p + 1;
        end
        if (entry != write_count)
            error($sformatf("%0d of %0d register writes are in no plane", write_count - entry, write_count));
    endtask

    // ======================================================================
    // Input streams
    // ======================================================================

    logic source_restart = 1'b1;
    int   source_index;
    int   temporal_in_index;
    logic [131:0] source_beat;
    logic [131:0] temporal_in_beat;

    // Source and temporal in offer every beat as early as the engine takes it
    stream_source #(.WIDTH(132), .FILE("source.hex")) u_source_port (
        .clk           (clk),
        .restart       (source_restart),
        .first         (0),
        .count         (source_count),
        .limit         (source_limit),
        .valid_percent (100),
        .gap_per_mille (0),
        .gap_max       (0),
        .ready         (source_tready),
        .valid         (source_tvalid),
        .beat          (source_beat),
        .index         (source_index)
    );

    stream_source #(.WIDTH(132), .FILE("temporal_in.hex")) u_temporal_in_port (
        .clk           (clk),
        .restart       (source_restart),
        .first         (0),
        .count         (temporal_in_count),
        .limit         (temporal_in_count),
        .valid_percent (100),
        .gap_per_mille (0),
        .gap_max       (0),
        .ready         (temporal_in_tready),
        .valid         (temporal_in_tvalid),
        .beat          (temporal_in_beat),
        .index         (temporal_in_index)
    );

    assign source_tdata      = source_beat[127:0];
    assign source_tlast      = source_beat[131];
    assign source_tuser      = source_beat[130:128];
    assign temporal_in_tdata = temporal_in_beat[127:0];
    assign temporal_in_tlast = temporal_in_beat[128];

    // Base trickle
    // After each handshake the base stream stays idle for 0 to WAIT_MAX
    // cycles, a hash of the beat index, before it offers the next beat. The
    // waits are a fixed sequence that does not depend on the simulator's
    // random numbers, and they are short and long in every order, so that
    // blocks arrive both while the engine waits for them and while it takes
    // the block before.
    function automatic int base_wait(input int index);
        logic [31:0] x;
        x = index * 32'h9E3779B1 ^ 32'h85EBCA77;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B3C6D;
        x = x ^ (x >> 12);
        return int'(x % (WAIT_MAX + 1));
    endfunction

    int base_index = 0;
    int base_idle  = 0;
    int wait_hist  [0:WAIT_MAX];

    initial
        for (int w = 0; w <= WAIT_MAX; w++)
            wait_hist[w] = 0;

    assign base_tvalid = !source_restart && base_idle == 0 && base_index < base_count;
    assign base_tdata  = base_file[base_index][63:0];
    assign base_tlast  = base_file[base_index][64];

    always @(posedge clk) begin
        if (source_restart) begin
            base_index <= 0;
            base_idle  <= 0;
        end else if (base_tvalid && base_tready) begin
            automatic int idle = base_wait(base_index + 1);
            base_index <= base_index + 1;
            base_idle  <= idle;
            wait_hist[idle]++;
        end else if (base_idle > 0) begin
            base_idle <= base_idle - 1;
        end
    end

    // ======================================================================
    // Output checkers
    // ======================================================================

    // Every output is always ready, and each beat must equal the case's
    logic sink_flush = 1'b1;
    int   l1_received;
    int   l2_received;
    int   temporal_out_received;
    int   l1_errors;
    int   l2_errors;
    int   temporal_out_errors;

    stream_sink #(.WIDTH(68), .FILE("l1.hex"), .NAME("l1")) u_l1 (
        .clk           (clk),
        .flush         (sink_flush),
        .first         (0),
        .count         (l1_count),
        .ready_percent (100),
        .burst_max     (1),
        .stall_at      (0),
        .stall_length  (0),
        .force_ready   (1'b1),
        .hold          (1'b0),
        .valid         (l1_valid),
        .beat          ({3'b000, l1_last, l1_data}),
        .ready         (l1_ready),
        .received      (l1_received),
        .errors        (l1_errors)
    );

    stream_sink #(.WIDTH(132), .FILE("l2.hex"), .NAME("l2")) u_l2 (
        .clk           (clk),
        .flush         (sink_flush),
        .first         (0),
        .count         (l2_count),
        .ready_percent (100),
        .burst_max     (1),
        .stall_at      (0),
        .stall_length  (0),
        .force_ready   (1'b1),
        .hold          (1'b0),
        .valid         (l2_valid),
        .beat          ({2'b00, l2_refresh, l2_last, l2_data}),
        .ready         (l2_ready),
        .received      (l2_received),
        .errors        (l2_errors)
    );

    stream_sink #(.WIDTH(132), .FILE("temporal_out.hex"), .NAME("temporal_out")) u_temporal_out (
        .clk           (clk),
        .flush         (sink_flush),
        .first         (0),
        .count         (temporal_out_count),
        .ready_percent (100),
        .burst_max     (1),
        .stall_at      (0),
        .stall_length  (0),
        .force_ready   (1'b1),
        .hold          (1'b0),
        .valid         (temporal_out_tvalid),
        .beat          ({3'b000, temporal_out_tlast, temporal_out_tdata}),
        .ready         (temporal_out_tready),
        .received      (temporal_out_received),
        .errors        (temporal_out_errors)
    );

    function automatic logic streams_done();
        return l1_received >= l1_count && l2_received >= l2_count && temporal_out_received >= temporal_out_count;
    endfunction

    // ======================================================================
    // Main
    // ======================================================================

    // rst_n is held for 32 clk and 4 reg_clk edges, reg_rst_n for 4 reg_clk
    // edges, the minimum lengths
    task automatic power_up();
        fork
            begin
                fork
                    repeat (32) @(posedge clk);
                    repeat (4) @(posedge reg_clk);
                join
                #0.05;
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge reg_clk);
                #0.05;
                reg_rst_n = 1'b1;
            end
        join
    endtask

    task automatic finish();
        int total = bench_errors + l1_errors + l2_errors + temporal_out_errors + u_registers.errors;
        $display("FIGURE base_beats %0d", base_index);
        $display("FIGURE cycles %0d", cycle);
        for (int w = 0; w <= WAIT_MAX; w++)
            $display("BENCH NOTE %0d base waits of %0d cycles", wait_hist[w], w);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", total);
        $finish;
    endtask

    initial begin
        longint start;
        load_case();
        $display("BENCH run trickle case %s clk %0.4f ns", case_file(""), clk_period);
        power_up();
        registers_armed = 1'b1;
        repeat (8) @(posedge clk);
        sink_flush     <= 1'b0;
        source_restart <= 1'b0;
        start = cycle;
        fork
            register_traffic();
        join_none
        while (!streams_done() && cycle - start < CYCLE_LIMIT)
            @(posedge clk);
        if (!streams_done())
            error($sformatf("watchdog: after %0d cycles L-1 %0d of %0d, L-2 %0d of %0d, temporal out %0d of %0d beats",
                            CYCLE_LIMIT, l1_received, l1_count, l2_received, l2_count,
                            temporal_out_received, temporal_out_count));
        // Extra beats would show in the checkers
        repeat (300) @(posedge clk);
        if (base_index != base_count || source_index != source_count || temporal_in_index != temporal_in_count)
            error($sformatf("inputs taken: source %0d of %0d, base %0d of %0d, temporal in %0d of %0d",
                            source_index, source_count, base_index, base_count, temporal_in_index, temporal_in_count));
        finish();
    end

endmodule
