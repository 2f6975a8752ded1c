// ==========================================================================
// geoduck_res_tb.sv
// Self-checking testbench of the residual engine
// ==========================================================================

`timescale 1ns/1ps

module geoduck_res_tb;

    // ======================================================================
    // Constants
    // ======================================================================

    localparam int SOURCE_BEATS = 162;
    localparam int BASE_BEATS   = 81;
    localparam int LATENCY_MAX  = 34;
    localparam int LANES        = 4;

    localparam logic [7:0] STATUS        = 8'h08;
    localparam logic [7:0] L1_STEP       = 8'h18;
    localparam logic [7:0] L2_STEP       = 8'h20;
    localparam logic [7:0] TILE_COUNT    = 8'h24;
    localparam logic [7:0] REFRESH_COUNT = 8'h28;
    localparam int         REGISTERS     = 11;

    localparam int DONE          = 0;

    // ======================================================================
    // Clocks
    // ======================================================================

    logic clk     = 1'b0;
    logic reg_clk = 1'b0;
    real  clk_period     = 0.8888;
    real  reg_period     = 5.0;
    real  reg_phase      = 1.3;
    logic reg_clk_drift  = 1'b0;
    longint cycle        = 0;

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

    // reg_clk drifts between 5.0 and 5.03 ns when enabled
    initial begin
        int reg_cycles = 0;
        #(reg_phase);
        forever begin
            #(reg_period / 2.0);
            reg_clk = 1'b1;
            #(reg_period / 2.0);
            reg_clk = 1'b0;
            reg_cycles++;
            if (reg_clk_drift)
                reg_period = 5.0 + 0.03 * ((reg_cycles % 400) < 200 ? (reg_cycles % 200) : 200 - (reg_cycles % 200)) / 200.0;
        end
    end

    // ======================================================================
    // Design
    // ======================================================================

    logic         rst_n     = 1'b1;
    logic         reg_rst_n = 1'b1;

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
    // Case
    // ======================================================================

    string       test;
    int          seed;
    logic [31:0] meta  [0:8191];
    logic [47:0] regs  [0:8191];
    logic [31:0] tiles [0:8191];
    logic [131:0] source_file [0:8191];

    int source_count;
    int base_count;
    int temporal_in_count;
    int l1_count;
    int l2_count;
    int temporal_out_count;
    int write_count;
    int tile_count;
    int plane_count;
    int refresh_total;

    int plane_first_beat [0:255];
    logic plane_chroma   [0:255];
    int l2_tile_start    [0:8191];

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
        int start;
        for (int i = 0; i < 8192; i++) begin
            meta[i]        = '0;
            regs[i]        = '0;
            tiles[i]       = '0;
            source_file[i] = '0;
        end
        $readmemh(case_file("meta.hex"), meta);
        $readmemh(case_file("regs.hex"), regs);
        $readmemh(case_file("tiles.hex"), tiles);
        $readmemh(case_file("source.hex"), source_file);

        source_count       = meta[0];
        base_count         = meta[1];
        temporal_in_count  = meta[2];
        l1_count           = meta[3];
        l2_count           = meta[4];
        temporal_out_count = meta[5];
        write_count        = meta[6];
        tile_count         = meta[7];
        plane_count        = meta[8];

        if (tile_count == 0 || tile_count * SOURCE_BEATS != source_count || tile_count * BASE_BEATS != base_count)
            fail($sformatf("case %s is empty or inconsistent (tiles %0d, source %0d, base %0d)",
                           case_file(""), tile_count, source_count, base_count));

        // Tile and plane starts
        refresh_total = 0;
        start = 0;
        for (int p = 0; p < 256; p++) begin
            plane_first_beat[p] = source_count;
            plane_chroma[p]     = 1'b0;
        end
        for (int k = 0; k < tile_count; k++) begin
            l2_tile_start[k] = start;
            start += 16 * tiles[k][15:8];
            refresh_total += tiles[k][0];
            if (tiles[k][1] && plane_first_beat[tiles[k][31:16]] == source_count) begin
                plane_first_beat[tiles[k][31:16]] = k * SOURCE_BEATS;
                plane_chroma[tiles[k][31:16]]     = source_file[k * SOURCE_BEATS][130:129] != 2'd0;
            end
        end
        l2_tile_start[tile_count] = start;
        if (start != l2_count || start != temporal_out_count || start != 2 * l1_count)
            fail($sformatf("case tiles.hex gives %0d L-2 beats, meta.hex %0d", start, l2_count));
    endtask

    // ======================================================================
    // Failure and figures
    // ======================================================================

    int bench_errors = 0;

    task automatic error(input string text);
        bench_errors++;
        if (bench_errors < 40)
            $display("BENCH ERROR at %0t: %s", $time, text);
    endtask

    function automatic int total_errors();
        return bench_errors + u_l1.errors + u_l2.errors
             + u_temporal_out.errors + u_registers.errors;
    endfunction

    task automatic fail(input string text);
        error(text);
        finish();
    endtask

    // ======================================================================
    // Streams
    // ======================================================================

    logic source_restart = 1'b1;
    logic sink_flush     = 1'b1;
    int   source_limit   = 0;
    int   source_hold    = -1;
    int   restart_plane  = 0;
    int   restart_tile   = 0;

    int source_valid_percent      = 100;
    int base_valid_percent        = 100;
    int temporal_in_valid_percent = 100;
    int source_gap                = 0;
    int base_gap                  = 0;
    int temporal_in_gap           = 0;
    int gap_per_mille             = 0;
    int l1_ready_percent          = 100;
    int l2_ready_percent          = 100;
    int temporal_out_ready_percent = 100;
    int burst_max                 = 1;
    int l1_stall_at               = 0;
    int l1_stall                  = 0;
    int temporal_out_stall_at     = 0;
    int temporal_out_stall        = 0;
    logic scramble                = 1'b0;
    int inject_source_last        = -1;
    int inject_base_last          = -1;
    int inject_order_beat         = -1;
    int temporal_in_limit;

    logic [131:0] source_beat;
    logic [67:0]  base_beat;
    logic [131:0] temporal_in_beat;
    int           source_index;
    int           base_index;
    int           temporal_in_index;
    logic         source_valid;

    stream_source #(.WIDTH(132), .FILE("source.hex")) u_source_port (
        .clk           (clk),
        .restart       (source_restart),
        .first         (restart_tile * SOURCE_BEATS),
        .count         (source_count),
        .limit         (source_limit),
        .valid_percent (source_valid_percent),
        .gap_per_mille (gap_per_mille),
        .gap_max       (source_gap),
        .ready         (source_tready),
        .valid         (source_valid),
        .beat          (source_beat),
        .index         (source_index)
    );

    stream_source #(.WIDTH(68), .FILE("base.hex")) u_base_port (
        .clk           (clk),
        .restart       (source_restart),
        .first         (restart_tile * BASE_BEATS),
        .count         (base_count),
        .limit         (base_count),
        .valid_percent (base_valid_percent),
        .gap_per_mille (gap_per_mille),
        .gap_max       (base_gap),
        .ready         (base_tready),
        .valid         (base_tvalid),
        .beat          (base_beat),
        .index         (base_index)
    );

    stream_source #(.WIDTH(132), .FILE("temporal_in.hex")) u_temporal_in_port (
        .clk           (clk),
        .restart       (source_restart),
        .first         (l2_tile_start[restart_tile]),
        .count         (temporal_in_count),
        .limit         (temporal_in_limit),
        .valid_percent (temporal_in_valid_percent),
        .gap_per_mille (gap_per_mille),
        .gap_max       (temporal_in_gap),
        .ready         (temporal_in_tready),
        .valid         (temporal_in_tvalid),
        .beat          (temporal_in_beat),
        .index         (temporal_in_index)
    );

    // Input beats
    // Bits that the engine must ignore are filled from a hash of the beat
    // index in scrambled runs, so that a held beat stays unchanged.
    function automatic logic [31:0] mix(input int value, input int salt);
        logic [31:0] x;
        x = value * 32'h9E3779B1 ^ salt * 32'h85EBCA77 ^ seed;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A2D39;
        return x ^ (x >> 15);
    endfunction

    function automatic logic [127:0] sample_noise(input int value, input int salt, input int lanes);
        logic [127:0] noise = '0;
        for (int n = 0; n < lanes; n++)
            noise[16 * n + 10 +: 6] = mix(value, salt + n)[5:0];
        return noise;
    endfunction

    always_comb begin
        source_tvalid = source_valid;
        source_tdata  = source_beat[127:0];
        source_tlast  = source_beat[131];
        source_tuser  = source_beat[130:128];
        if (scramble) begin
            source_tdata = source_tdata ^ sample_noise(source_index, 100, 8);
            if (source_index % SOURCE_BEATS != 0)
                source_tuser = mix(source_index, 7)[2:0];
        end
        if (source_index == inject_source_last)
            source_tlast = ~source_tlast;
        if (source_index == inject_order_beat)
            source_tuser[0] = 1'b0;

        base_tdata = base_beat[63:0];
        base_tlast = base_beat[64];
        if (scramble)
            base_tdata = base_tdata ^ sample_noise(base_index, 200, 4)[63:0];
        if (base_index == inject_base_last)
            base_tlast = ~base_tlast;

        temporal_in_tdata = temporal_in_beat[127:0];
        temporal_in_tlast = temporal_in_beat[128];
        if (scramble)
            temporal_in_tlast = mix(temporal_in_index, 300)[0];
    end

    // Output checkers
    logic l2_force_ready    = 1'b0;
    logic l2_hold           = 1'b0;
    logic temporal_out_hold = 1'b0;
    int   l1_received;
    int   l2_received;
    int   temporal_out_received;

    stream_sink #(.WIDTH(68), .FILE("l1.hex"), .NAME("l1")) u_l1 (
        .clk           (clk),
        .flush         (sink_flush),
        .first         (l2_tile_start[restart_tile] / 2),
        .count         (l1_count),
        .ready_percent (l1_ready_percent),
        .burst_max     (burst_max),
        .stall_at      (l1_stall_at),
        .stall_length  (l1_stall),
        .force_ready   (1'b0),
        .hold          (1'b0),
        .valid         (l1_valid),
        .beat          ({3'b000, l1_last, l1_data}),
        .ready         (l1_ready),
        .received      (l1_received),
        .errors        ()
    );

    stream_sink #(.WIDTH(132), .FILE("l2.hex"), .NAME("l2")) u_l2 (
        .clk           (clk),
        .flush         (sink_flush),
        .first         (l2_tile_start[restart_tile]),
        .count         (l2_count),
        .ready_percent (l2_ready_percent),
        .burst_max     (burst_max),
        .stall_at      (0),
        .stall_length  (0),
        .force_ready   (l2_force_ready),
        .hold          (l2_hold),
        .valid         (l2_valid),
        .beat          ({2'b00, l2_refresh, l2_last, l2_data}),
        .ready         (l2_ready),
        .received      (l2_received),
        .errors        ()
    );

    stream_sink #(.WIDTH(132), .FILE("temporal_out.hex"), .NAME("temporal_out")) u_temporal_out (
        .clk           (clk),
        .flush         (sink_flush),
        .first         (l2_tile_start[restart_tile]),
        .count         (temporal_out_count),
        .ready_percent (temporal_out_ready_percent),
        .burst_max     (burst_max),
        .stall_at      (temporal_out_stall_at),
        .stall_length  (temporal_out_stall),
        .force_ready   (1'b0),
        .hold          (temporal_out_hold),
        .valid         (temporal_out_tvalid),
        .beat          ({3'b000, temporal_out_tlast, temporal_out_tdata}),
        .ready         (temporal_out_tready),
        .received      (temporal_out_received),
        .errors        ()
    );

    function automatic logic streams_done();
        return l1_received >= l1_count && l2_received >= l2_count && temporal_out_received >= temporal_out_count
            && source_index >= source_count;
    endfunction

    // ======================================================================
    // Decision latency and throughput
    // ======================================================================

    longint last_beat_cycle [0:8191];
    logic   ready_held      [0:8191];
    int     source_tiles_done;
    int     l2_tiles_started;
    int     worst_latency   = -1;
    int     qualified_tiles = 0;
    int     early_tiles     = 0;
    longint first_source_cycle = -1;
    longint last_source_cycle  = -1;
    int     source_handshakes  = 0;

    // A tile qualifies when l2_ready is high in every cycle from its last
    // source handshake up to and including its first L-2 valid cycle.
    always @(posedge clk) begin
        if (sink_flush || source_restart) begin
            source_tiles_done <= restart_tile;
            l2_tiles_started  <= restart_tile;
            l2_force_ready    <= 1'b0;
        end else begin
            automatic int done    = source_tiles_done;
            automatic int started = l2_tiles_started;

            if (source_tvalid && source_tready) begin
                if (first_source_cycle < 0)
                    first_source_cycle = cycle;
                last_source_cycle = cycle;
                source_handshakes++;
                if (source_index % SOURCE_BEATS == SOURCE_BEATS - 1) begin
                    last_beat_cycle[done] = cycle;
                    ready_held[done]      = 1'b1;
                    done++;
                end
            end

            for (int k = started; k < done; k++)
                if (!l2_ready)
                    ready_held[k] = 1'b0;

            // A tile whose last block rows lie below the picture may be
            // decided before its last source beat, and is not measured.
            if (l2_valid && started < tile_count && l2_received == l2_tile_start[started]) begin
                if (started >= done) begin
                    early_tiles++;
                end else begin
                    automatic int latency = int'(cycle - last_beat_cycle[started]);
                    if (ready_held[started]) begin
                        qualified_tiles++;
                        if (latency > worst_latency)
                            worst_latency = latency;
                        if (latency > LATENCY_MAX)
                            error($sformatf("tile %0d decision latency %0d cycles, limit %0d", started, latency, LATENCY_MAX));
                    end
                end
                started++;
            end

            source_tiles_done <= done;
            l2_tiles_started  <= started;

            // l2_ready is forced high while the link waits for the first
            // beat of two tiles in three, so that back-pressure runs still
            // measure the latency.
            l2_force_ready <= l2_received + (l2_valid && l2_ready) == l2_tile_start[started] && started % 3 != 2
                              && started < tile_count;
        end
    end

    // ======================================================================
    // Pacing
    // ======================================================================

    // Every source handshake is checked against the pacing rules of the
    // specification, with the beats that the other links took in earlier
    // cycles. The port buffer lets beat k in once beat k - 2 has been
    // taken, so the rules are those of beat k - 2, except for the last beat
    // of a tile, which must meet its own.
    longint first_beat_cycle [0:8191];
    int     source_tiles_started = 0;

    // Core blocks of a tile completed up to and including a source beat
    function automatic int cores_completed(input int beat, input int rows);
        automatic int block_row    = beat / 2 / 9;
        automatic int block_column = beat / 2 % 9;
        automatic int whole_rows   = block_row - 1 < rows ? block_row - 1 : rows;
        automatic int count        = whole_rows > 0 ? 8 * whole_rows : 0;
        if (block_row >= 1 && block_row <= rows && block_column >= 1)
            count += beat % 2 == 1 ? block_column : block_column - 1;
        return count;
    endfunction

    task automatic check_pacing(input int index);
        automatic int tile     = index / SOURCE_BEATS;
        automatic int beat     = index % SOURCE_BEATS;
        automatic int base     = tile * BASE_BEATS + beat / 2 + 1;
        automatic int temporal = l2_tile_start[tile] + 2 * cores_completed(beat, tiles[tile][15:8]);
        automatic string taken = $sformatf("source beat %0d taken with the rules of beat %0d", source_index, index);

        if (base_index < base)
            error($sformatf("%s: %0d base beats, %0d needed", taken, base_index, base));
        if (temporal_in_index < temporal)
            error($sformatf("%s: %0d temporal beats, %0d needed", taken, temporal_in_index, temporal));
        if (beat == 0 && tile >= 2 && (l2_received < l2_tile_start[tile - 1] || temporal_out_received < l2_tile_start[tile - 1]))
            error($sformatf("%s: tile %0d had not left (L-2 %0d, temporal out %0d, %0d needed)", taken, tile - 2,
                            l2_received, temporal_out_received, l2_tile_start[tile - 1]));
        if (beat == SOURCE_BEATS - 1 && l2_received < l2_tile_start[tile])
            error($sformatf("%s: %0d L-2 beats, %0d needed", taken, l2_received, l2_tile_start[tile]));
    endtask

    always @(posedge clk) begin
        if (source_restart) begin
            source_tiles_started <= 0;
        end else if (!sink_flush && source_tvalid && source_tready && source_index < source_count) begin
            if (source_index % SOURCE_BEATS == SOURCE_BEATS - 1)
                check_pacing(source_index);
            else if (source_index >= 2)
                check_pacing(source_index - 2);

            if (source_index % SOURCE_BEATS == 0) begin
                first_beat_cycle[source_index / SOURCE_BEATS] = cycle;
                source_tiles_started <= source_index / SOURCE_BEATS + 1;
            end
        end
    end

    // ======================================================================
    // Late temporal input
    // ======================================================================

    // In the late temporal run, the two temporal beats of the last coded
    // block of each tile are offered only after the source beat that
    // completes that block has been offered for temporal_hold cycles. Every
    // other temporal beat is offered as early as the engine takes it.
    int     temporal_hold     = 0;
    int     temporal_released = 0;
    logic   late_offered      = 1'b0;
    longint late_offer_cycle  = 0;
    int     late_tiles        = 0;
    int     late_wait_min     = 0;
    int     late_wait_max     = 0;

    function automatic int last_core_beat(input int tile);
        return tile * SOURCE_BEATS + 18 * tiles[tile][15:8] + 17;
    endfunction

    always_comb begin
        if (temporal_hold == 0 || temporal_released >= tile_count)
            temporal_in_limit = temporal_in_count;
        else
            temporal_in_limit = l2_tile_start[temporal_released + 1] - 2;
    end

    always @(posedge clk) begin
        if (source_restart) begin
            temporal_released <= 0;
            late_offered      <= 1'b0;
        end else if (temporal_hold > 0 && temporal_released < tile_count) begin
            if (!late_offered && source_tvalid && source_index == last_core_beat(temporal_released)) begin
                late_offered     <= 1'b1;
                late_offer_cycle <= cycle;
            end
            if (late_offered && cycle - late_offer_cycle >= temporal_hold) begin
                temporal_released <= temporal_released + 1;
                late_offered      <= 1'b0;
            end
        end
    end

    // Wait of the source beat from its first offer to its handshake
    always @(posedge clk) begin
        if (temporal_hold > 0 && !source_restart && source_tvalid && source_tready
            && source_index == last_core_beat(source_index / SOURCE_BEATS)) begin
            automatic int waited = int'(cycle - late_offer_cycle);
            if (late_tiles == 0 || waited < late_wait_min)
                late_wait_min = waited;
            if (late_tiles == 0 || waited > late_wait_max)
                late_wait_max = waited;
            late_tiles++;
        end
    end

    // ======================================================================
    // Held output beats
    // ======================================================================

    // In the held outputs run, the last L-2 and temporal out beats of tile
    // k are held back k * output_hold_step cycles after they are first
    // offered, as a longer pipeline would delay them. The largest hold that
    // leaves the source pace unchanged must cover the cycles that the
    // latency may still grow, and CREDIT_REGISTERS more for registers that
    // timing closure may add on the credit returns.
    localparam int CREDIT_REGISTERS = 4;

    int output_hold_step         = 0;
    int l2_held_cycles           = 0;
    int temporal_out_held_cycles = 0;

    function automatic int output_hold(input int beat);
        for (int k = 0; k < tile_count; k++)
            if (beat == l2_tile_start[k + 1] - 1)
                return k * output_hold_step;
        return 0;
    endfunction

    // The holds are formed from the beat that the link offers next
    always @(posedge clk) begin
        if (sink_flush || output_hold_step == 0) begin
            l2_hold                  <= 1'b0;
            temporal_out_hold        <= 1'b0;
            l2_held_cycles           <= 0;
            temporal_out_held_cycles <= 0;
        end else begin
            automatic logic l2_taken        = l2_valid && l2_ready;
            automatic logic temporal_taken  = temporal_out_tvalid && temporal_out_tready;
            automatic int   l2_cycles       = l2_taken ? 0 : l2_held_cycles + int'(l2_valid && l2_hold);
            automatic int   temporal_cycles = temporal_taken ? 0
                                            : temporal_out_held_cycles + int'(temporal_out_tvalid && temporal_out_hold);

            l2_held_cycles           <= l2_cycles;
            temporal_out_held_cycles <= temporal_cycles;
            l2_hold                  <= l2_cycles < output_hold(l2_received + int'(l2_taken));
            temporal_out_hold        <= temporal_cycles < output_hold(temporal_out_received + int'(temporal_taken));
        end
    end

    // A hold on tile k can slow the first beat of tile k + 2 and the last
    // beat of tile k + 1, both in the interval from the first beat of tile
    // k + 1 to that of tile k + 2. The first interval longer than a tile's
    // beats at full rate names the first hold that slowed the source.
    task automatic report_output_hold();
        automatic int period = SOURCE_BEATS * 8 / LANES;
        automatic int margin = -1;
        automatic int limit  = LATENCY_MAX - worst_latency + CREDIT_REGISTERS;
        for (int m = 1; m + 1 < source_tiles_started && margin < 0; m++)
            if (first_beat_cycle[m + 1] - first_beat_cycle[m] > period)
                margin = m >= 2 ? (m - 2) * output_hold_step : 0;
        if (margin < 0) begin
            margin = (source_tiles_started - 3) * output_hold_step;
            $display("BENCH NOTE no hold slowed the source, the margin is at least %0d cycles", margin);
        end
        $display("FIGURE output_hold_margin_cycles %0d", margin);
        if (margin < limit)
            error($sformatf("output hold margin %0d cycles, %0d needed", margin, limit));
    endtask

    // ======================================================================
    // Core reset window
    // ======================================================================

    logic   core_armed     = 1'b0;
    int     core_fall_edge = 1000;

    always @(negedge rst_n)
        core_fall_edge = 0;

    always @(posedge clk) begin
        automatic int edge_number = core_fall_edge + 1;
        if (core_fall_edge < 1000)
            core_fall_edge <= edge_number;
        if (core_armed && !rst_n && edge_number >= 5) begin
            if (source_tready || base_tready || temporal_in_tready)
                error($sformatf("ready high %0d cycles into the core reset (source %b, base %b, temporal in %b)",
                                edge_number, source_tready, base_tready, temporal_in_tready));
            if (l1_valid || l2_valid || temporal_out_tvalid)
                error($sformatf("valid high %0d cycles into the core reset (l1 %b, l2 %b, temporal out %b)",
                                edge_number, l1_valid, l2_valid, temporal_out_tvalid));
        end
    end

    // ======================================================================
    // Registers
    // ======================================================================

    logic registers_armed = 1'b0;
    int   ack_bound       = 12;

    register_master u_registers (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .armed         (registers_armed),
        .ack_bound     (ack_bound),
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

    logic [31:0] shadow [0:63];
    logic [7:0]  status_expected = '0;

    function automatic logic [31:0] reset_value(input logic [7:0] address);
        case (address[7:2])
            6'h00:   return 32'h47445201;
            6'h03:   return 32'h10E01E00;
            6'h04:   return 32'h08700F00;
            6'h05:   return 32'h40001000;
            6'h06:   return 32'h00000010;
            6'h07:   return 32'h40001000;
            6'h08:   return 32'h00000010;
            default: return 32'h00000000;
        endcase
    endfunction

    function automatic logic [31:0] write_mask(input logic [7:0] address);
        case (address[7:2])
            6'h01:   return 32'h00000003;
            6'h03:   return 32'h1FFC1FE0;
            6'h04:   return 32'h1FFC1FE0;
            6'h05:   return 32'hFFFFFFFF;
            6'h06:   return 32'h0000FFFF;
            6'h07:   return 32'hFFFFFFFF;
            6'h08:   return 32'h0000FFFF;
            default: return 32'h00000000;
        endcase
    endfunction

    task automatic reset_shadow();
        for (int i = 0; i < 64; i++)
            shadow[i] = reset_value(8'(i * 4));
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
        u_registers.write(address, data);
        if (address[7:2] == 6'h02)
            status_expected = status_expected & ~data[7:0];
        else
            shadow[address[7:2]] = (shadow[address[7:2]] & ~write_mask(address)) | (data & write_mask(address));
    endtask

    task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        u_registers.read(address, data);
        if (data !== expected)
            error($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    endtask

    // Reset values, ID and unlisted addresses
    task automatic check_reset_values(input string what);
        for (int i = 0; i < REGISTERS; i++)
            register_expect(8'(i * 4), reset_value(8'(i * 4)), what);
        register_expect(8'h03, 32'h47445201, {what, ", address bits 1 to 0"});
        register_expect(8'h2C, 32'h0, {what, ", unlisted address"});
        register_expect(8'hFC, 32'h0, {what, ", unlisted address"});
    endtask

    // Plane register writes
    // Writes for plane p start once the first source beat of plane p-1 has
    // been accepted, and the source holds plane p back until they are done.
    int   planes_written  = 0;
    logic traffic_done    = 1'b0;
    logic stop_registers  = 1'b0;
    logic registers_idle  = 1'b1;
    int   write_delay_max = 0;
    logic background_reads = 1'b0;

    always_comb begin
        source_limit = planes_written >= plane_count ? source_count : plane_first_beat[planes_written];
        if (source_hold >= 0 && source_hold < source_limit)
            source_limit = source_hold;
    end

    task automatic register_traffic();
        int entry = 0;
        registers_idle = 1'b0;
        planes_written = restart_plane;
        while (entry < write_count && regs[entry][47:40] < restart_plane && !stop_registers) begin
            register_write(regs[entry][39:32], regs[entry][31:0]);
            entry++;
        end
        for (int p = restart_plane; p < plane_count && !stop_registers; p++) begin
            while (p > restart_plane && source_index <= plane_first_beat[p - 1] && !stop_registers)
                background_read_or_wait();
            if (write_delay_max > 0)
                repeat ($urandom_range(write_delay_max)) @(posedge reg_clk);
            while (entry < write_count && regs[entry][47:40] == p && !stop_registers) begin
                register_write(regs[entry][39:32], regs[entry][31:0]);
                entry++;
                if (background_reads && $urandom_range(1))
                    background_read();
            end
            if (!stop_registers)
                planes_written = p + 1;
        end
        while (!traffic_done && !stop_registers)
            background_read_or_wait();
        registers_idle = 1'b1;
    endtask

    task automatic background_read_or_wait();
        if (background_reads)
            background_read();
        else
            @(posedge reg_clk);
    endtask

    // Reads during traffic
    // Counters must lie between the tiles finished on the L-2 link when the
    // request rises and when reg_ack rises.
    int counter_floor   = 0;
    int refresh_floor   = 0;
    int l2_tiles_done   = 0;
    int refresh_done    = 0;
    int status_seen     = 0;
    int read_rotation   = 0;

    always @(posedge clk) begin
        if (sink_flush) begin
            l2_tiles_done = 0;
            refresh_done  = 0;
        end else if (l2_valid && l2_ready && l2_last) begin
            l2_tiles_done++;
            refresh_done += l2_refresh;
        end
    end

    task automatic background_read();
        logic [7:0]  address;
        logic [31:0] data;
        int          low;
        int          low_refresh;
        address = 8'(4 * (read_rotation % (REGISTERS + 1)));
        read_rotation++;
        low = l2_tiles_done;
        low_refresh = refresh_done;
        u_registers.read(address, data);
        case (address)
            TILE_COUNT: begin
                if (data < counter_floor || data < low || data > l2_tiles_done)
                    error($sformatf("TILE_COUNT read %0d during traffic, expected %0d to %0d", data, low, l2_tiles_done));
                counter_floor = data;
            end
            REFRESH_COUNT: begin
                if (data < refresh_floor || data < low_refresh || data > refresh_done)
                    error($sformatf("REFRESH_COUNT read %0d during traffic, expected %0d to %0d", data, low_refresh, refresh_done));
                refresh_floor = data;
            end
            STATUS: begin
                if ((data & ~{24'd0, status_expected}) != 0 || (data & status_seen) != status_seen)
                    error($sformatf("STATUS read %h during traffic, allowed bits %h", data, status_expected));
                status_seen = data;
            end
            default: begin
                if (data !== shadow[address[7:2]])
                    error($sformatf("register %h read %h during traffic, expected %h", address, data, shadow[address[7:2]]));
            end
        endcase
    endtask

    // ======================================================================
    // Resets
    // ======================================================================

    // Each reset is released as soon as its minimum length has passed:
    // 32 clk and 4 reg_clk edges for rst_n, 4 reg_clk edges for reg_rst_n.
    task automatic core_reset_pulse();
        rst_n = 1'b0;
        fork
            repeat (32) @(posedge clk);
            repeat (4) @(posedge reg_clk);
        join
        #0.05;
        rst_n = 1'b1;
    endtask

    task automatic register_reset_pulse();
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        #0.05;
        reg_rst_n = 1'b1;
    endtask

    task automatic both_reset_pulse();
        fork
            core_reset_pulse();
            register_reset_pulse();
        join
    endtask

    // ======================================================================
    // Traffic
    // ======================================================================

    task automatic start_traffic();
        stop_registers = 1'b0;
        traffic_done   = 1'b0;
        planes_written = restart_plane;
        counter_floor  = 0;
        refresh_floor  = 0;
        @(posedge clk);
        source_restart <= 1'b0;
        sink_flush     <= 1'b0;
        fork
            register_traffic();
        join_none
    endtask

    task automatic wait_traffic();
        while (!streams_done())
            @(posedge clk);
        repeat (300) @(posedge clk);
        traffic_done = 1'b1;
        while (!registers_idle)
            @(posedge clk);
    endtask

    task automatic stop_traffic();
        stop_registers = 1'b1;
        while (!registers_idle)
            @(posedge clk);
    endtask

    task automatic check_counters(input string what);
        int refreshed = 0;
        for (int k = restart_tile; k < tile_count; k++)
            refreshed += tiles[k][0];
        register_expect(TILE_COUNT, tile_count - restart_tile, {what, ", TILE_COUNT"});
        register_expect(REFRESH_COUNT, refreshed, {what, ", REFRESH_COUNT"});
        register_expect(STATUS, {24'd0, status_expected}, {what, ", STATUS"});
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    task automatic standard_start();
        reset_shadow();
        both_reset_pulse();
        core_armed      = 1'b1;
        registers_armed = 1'b1;
        repeat (8) @(posedge reg_clk);
        check_reset_values("reset value");
    endtask

    task automatic run_traffic(input string what);
        start_traffic();
        wait_traffic();
        check_counters(what);
    endtask

    // Register checks after traffic
    task automatic register_map_checks();
        logic [31:0] patterns [0:1];
        patterns[0] = 32'hFFFFFFFF;
        patterns[1] = 32'h5A5AA5A5;

        for (int i = 0; i < 2; i++) begin
            for (int r = 0; r < REGISTERS; r++)
                if (r != 2)
                    register_write(8'(r * 4), patterns[i]);
            register_write(8'h2C, patterns[i]);
            register_write(8'hFC, patterns[i]);
            for (int r = 0; r < REGISTERS; r++)
                if (r != 2)
                    register_expect(8'(r * 4), shadow[r], "write pattern");
            register_expect(8'h2C, 32'h0, "unlisted address after a write");
            register_expect(8'hFC, 32'h0, "unlisted address after a write");
        end

        // STATUS clears only the bits written as 1
        register_expect(STATUS, {24'd0, status_expected}, "STATUS before clearing");
        register_write(STATUS, 32'h0);
        register_expect(STATUS, {24'd0, status_expected}, "STATUS after writing 0");
        register_write(STATUS, 32'h2);
        register_expect(STATUS, {24'd0, status_expected}, "STATUS after clearing bit 1");
        register_write(STATUS, 32'hFFFFFFFF);
        register_expect(STATUS, 32'h0, "STATUS after clearing all");
    endtask

    task automatic run_registers();
        int order_plane = -1;

        // Status events that change no output
        inject_source_last = SOURCE_BEATS + 50;
        inject_base_last   = 2 * BASE_BEATS - 1;
        for (int p = 1; p < plane_count && order_plane < 0; p++)
            if (plane_chroma[p] == plane_chroma[p - 1] && plane_first_beat[p] < source_count)
                order_plane = p;
        if (order_plane >= 0)
            inject_order_beat = plane_first_beat[order_plane];
        status_expected = order_plane >= 0 ? 8'h7 : 8'h6;
        if (order_plane < 0)
            error("ORDER_ERROR not exercised: the case has no two planes of one kind in a row");

        write_delay_max  = 12;
        background_reads = 1'b1;
        run_traffic("registers run");
        shadow[TILE_COUNT[7:2]]    = tile_count;
        shadow[REFRESH_COUNT[7:2]] = refresh_total;
        register_map_checks();
    endtask

    // Core reset in mid-traffic with a register write in flight
    task automatic run_core_reset();
        logic [31:0] data;
        int          status;
        int          acks_before;
        time         ack_time;
        time         rise_time;

        // Access in the first reg_clk cycle after an idle core reset
        register_write(L1_STEP, 32'h1234);
        core_reset_pulse();
        u_registers.access(1'b0, L1_STEP, 32'h0, data, status);
        if (status != DONE || data !== 32'h10)
            error($sformatf("read in the first reg_clk cycle after rst_n rose returned %h, expected 00000010", data));
        reset_shadow();
        check_reset_values("after idle core reset");

        // Reset in mid-traffic
        start_traffic();
        while (source_index < 2 * SOURCE_BEATS + 81 || planes_written == 0)
            @(posedge clk);
        stop_traffic();
        ack_bound = 120;
        acks_before = u_registers.acks;
        fork
            u_registers.access(1'b1, L1_STEP, 32'h0ABC, data, status);
            begin
                repeat (2) @(posedge reg_clk);
                #1.1;
                sink_flush <= 1'b1;
                core_reset_pulse();
                rise_time = $time;
            end
        join
        if (status != DONE)
            error("register write in flight over rst_n was not acknowledged");
        if (u_registers.acks - acks_before != 1)
            error($sformatf("register write in flight over rst_n acknowledged %0d times", u_registers.acks - acks_before));
        ack_time = u_registers.ack_time;
        u_registers.read(L1_STEP, data);
        if (ack_time > rise_time && data !== 32'h0ABC)
            error($sformatf("write acknowledged after rst_n rose was lost: L1_STEP %h", data));
        if (ack_time < rise_time && data !== 32'h10)
            error($sformatf("write acknowledged before rst_n rose survived the reset: L1_STEP %h", data));
        if (ack_time > rise_time)
            $display("BENCH NOTE write over rst_n acknowledged after rst_n rose");
        else
            $display("BENCH NOTE write over rst_n acknowledged before rst_n rose");
        ack_bound = 12;
        register_write(L1_STEP, 32'h10);

        reset_shadow();
        check_reset_values("after core reset");

        // Replay from the start
        source_restart <= 1'b1;
        repeat (4) @(posedge clk);
        first_source_cycle = -1;
        run_traffic("replay after core reset");

        core_reset_restart();
    endtask

    // Core reset with base and temporal in ahead of the source
    // The source stops at beat 57 of the first tile of the second-last plane
    // while base and temporal in fill the engine. After the reset the fabric
    // restarts all three streams at that tile, and every output must match
    // the case from there on.
    task automatic core_reset_restart();
        int plane = plane_count - 2;
        int tile  = plane_first_beat[plane] / SOURCE_BEATS;
        int quiet = 0;
        int base_seen;
        int temporal_seen;

        sink_flush     <= 1'b1;
        source_restart <= 1'b1;
        @(negedge clk);
        core_reset_pulse();
        reset_shadow();
        source_hold = plane_first_beat[plane] + 57;
        start_traffic();

        while (quiet < 300) begin
            base_seen     = base_index;
            temporal_seen = temporal_in_index;
            @(posedge clk);
            quiet = source_index == source_hold && base_index == base_seen
                    && temporal_in_index == temporal_seen ? quiet + 1 : 0;
        end
        stop_traffic();
        $display("BENCH NOTE core reset at source beat %0d, base beat %0d, temporal in beat %0d (tile %0d starts at %0d, %0d, %0d)",
                 source_index, base_index, temporal_in_index, tile, tile * SOURCE_BEATS, tile * BASE_BEATS,
                 l2_tile_start[tile]);
        if (base_index < (tile + 1) * BASE_BEATS || temporal_in_index < l2_tile_start[tile + 1])
            error("base or temporal in not a tile ahead of the source at the core reset");

        sink_flush <= 1'b1;
        @(negedge clk);
        core_reset_pulse();
        reset_shadow();

        // Fabric restart at the plane start
        source_hold    = -1;
        restart_plane  = plane;
        restart_tile   = tile;
        source_restart <= 1'b1;
        repeat (4) @(posedge clk);
        first_source_cycle = -1;
        run_traffic("restart at a plane start after core reset");
    endtask

    // Register port reset in mid-traffic and in mid-access
    task automatic run_reg_reset();
        logic [31:0] data;
        logic [31:0] written;
        int          status;
        int          acks_before;
        logic        acked;

        start_traffic();
        while (planes_written < plane_count || source_index <= plane_first_beat[plane_count - 1]
               || source_index < 2 * SOURCE_BEATS)
            @(posedge clk);
        stop_traffic();

        written = shadow[L2_STEP[7:2]] ^ 32'h0000_0055;
        acks_before = u_registers.acks;
        fork
            u_registers.access(1'b1, L2_STEP, written, data, status);
            begin
                repeat (3) @(posedge reg_clk);
                #1.7;
                register_reset_pulse();
            end
        join
        acked = u_registers.acks != acks_before;
        if (status == DONE && !acked)
            error("write completed without reg_ack");

        // First access after the reset ends
        ack_bound = 8;
        u_registers.access(1'b0, L2_STEP, 32'h0, data, status);
        ack_bound = 12;
        if (status != DONE)
            error("read in the first reg_clk cycle after reg_rst_n rose did not complete");
        if (data !== written && (acked || data !== shadow[L2_STEP[7:2]]))
            error($sformatf("L2_STEP after the abandoned write reads %h, expected %h%s", data, written,
                            acked ? "" : $sformatf(" or %h", shadow[L2_STEP[7:2]])));
        shadow[L2_STEP[7:2]] = data;

        for (int r = 1; r < REGISTERS - 2; r++)
            if (r != 2)
                register_expect(8'(r * 4), shadow[r], "kept over reg_rst_n");

        wait_traffic();
        check_counters("after reg_rst_n");
    endtask

    // Resets from a random start and in every cycle of a write transfer
    task automatic sweep_pass(input int kind, input int offset);
        logic [31:0] data;
        logic [31:0] value;
        int          status;
        int          acks_before;
        time         ack_time;
        time         rise_time;
        logic        acked;

        value = 32'h100 + 32'(kind * 64 + offset);
        acks_before = u_registers.acks;
        fork
            u_registers.access(1'b1, L1_STEP, value, data, status);
            begin
                repeat (offset) @(posedge reg_clk);
                #($urandom_range(4000) / 1000.0 + 0.3);
                if (kind == 0)
                    core_reset_pulse();
                else if (kind == 1)
                    register_reset_pulse();
                else
                    both_reset_pulse();
                rise_time = $time;
            end
        join
        acked    = u_registers.acks != acks_before;
        ack_time = u_registers.ack_time;

        // Outcome of the write, read in the first cycle after the rise
        // unless a write over rst_n was still waiting for reg_ack
        ack_bound = kind == 0 ? 12 : 8;
        u_registers.access(1'b0, L1_STEP, 32'h0, data, status);
        ack_bound = 120;
        if (status != DONE) begin
            error($sformatf("sweep %0d offset %0d: port dead after the reset", kind, offset));
            return;
        end
        if (kind == 0) begin
            if (u_registers.acks - acks_before != 2)
                error($sformatf("sweep rst_n offset %0d: write acknowledged %0d times", offset, u_registers.acks - acks_before - 1));
            if (ack_time > rise_time ? data !== value : data !== 32'h10)
                error($sformatf("sweep rst_n offset %0d: L1_STEP %h, ack %s rise", offset, data,
                                ack_time > rise_time ? "after" : "before"));
        end else if (kind == 1) begin
            if (acked ? data !== value : (data !== value && data !== shadow[L1_STEP[7:2]]))
                error($sformatf("sweep reg_rst_n offset %0d: L1_STEP %h, write %s", offset, data,
                                acked ? "acknowledged" : "abandoned"));
            register_expect(L2_STEP, shadow[L2_STEP[7:2]], $sformatf("sweep reg_rst_n offset %0d, kept", offset));
        end else begin
            if (data !== 32'h10)
                error($sformatf("sweep both offset %0d: L1_STEP %h, expected the reset value", offset, data));
        end
        shadow[L1_STEP[7:2]] = data;
        if (kind != 1) begin
            for (int r = 0; r < REGISTERS; r++)
                if (r != 6)
                    register_expect(8'(r * 4), reset_value(8'(r * 4)), $sformatf("sweep %0d offset %0d", kind, offset));
            reset_shadow();
            shadow[L1_STEP[7:2]] = data;
        end

        // Port works afterwards
        register_write(L2_STEP, 32'(offset + 1));
        register_expect(L2_STEP, 32'(offset + 1), $sformatf("sweep %0d offset %0d, later write", kind, offset));
    endtask

    // Register reset across the release of rst_n
    // A write is raised while the core is in reset, and reg_rst_n falls from
    // 20 ns before to 5 ns after rst_n rises, in steps of 0.25 ns. The write
    // must be carried out whole or not at all, and no other register may
    // change. Each reset falls clear of its own clock edges, so that the
    // window checks count cycles without a race.
    task automatic release_sweep();
        int carried = 0;
        int passes  = 0;

        for (int step = 0; step <= 100; step++) begin
            real         lead  = 20.0 - 0.25 * step;
            logic [31:0] value = 32'h300 + 32'(step);
            logic [31:0] data;
            int          status;
            int          acks_before = u_registers.acks;
            logic        acked;

            ack_bound = 120;
            @(negedge clk);
            rst_n = 1'b0;
            fork
                begin
                    #10.0;
                    u_registers.access(1'b1, L1_STEP, value, data, status);
                end
                begin
                    repeat (7) @(posedge reg_clk);
                    fork
                        begin
                            #(6.7 + lead);
                            rst_n = 1'b1;
                        end
                        begin
                            #6.7;
                            register_reset_pulse();
                        end
                    join
                end
            join
            acked = u_registers.acks != acks_before;

            ack_bound = 12;
            u_registers.access(1'b0, L1_STEP, 32'h0, data, status);
            if (status != DONE) begin
                error($sformatf("release sweep lead %0.2f ns: port dead after the resets", lead));
                continue;
            end
            if (acked ? data !== value : (data !== value && data !== 32'h10))
                error($sformatf("release sweep lead %0.2f ns: L1_STEP %h, write of %h %s", lead, data, value,
                                acked ? "acknowledged" : "abandoned"));
            for (int r = 0; r < REGISTERS; r++)
                if (r != 6)
                    register_expect(8'(r * 4), reset_value(8'(r * 4)), $sformatf("release sweep lead %0.2f ns", lead));
            carried += data === value;
            passes++;
        end
        reset_shadow();

        $display("BENCH NOTE reg_rst_n across the rise of rst_n: write carried out in %0d of %0d passes", carried, passes);
        if (carried == 0 || carried == passes)
            error("release sweep did not cross the cycle in which the core takes the write");
    endtask

    task automatic run_reset_sweep();
        int span;

        // Both resets from the simulator's start state
        #(3.7);
        fork
            core_reset_pulse();
            register_reset_pulse();
        join
        core_armed      = 1'b1;
        registers_armed = 1'b1;
        repeat (2) @(posedge reg_clk);
        reset_shadow();
        check_reset_values("after both resets from a random start");

        register_write(L2_STEP, 32'h77);
        core_reset_pulse();
        check_reset_values("after rst_n alone");
        register_write(L2_STEP, 32'h66);
        register_reset_pulse();
        register_expect(L2_STEP, 32'h66, "kept over reg_rst_n alone");
        register_write(L2_STEP, 32'h10);

        // Length of one write transfer in reg_clk cycles
        span = 0;
        fork
            register_write(L1_STEP, 32'h10);
            begin
                @(posedge reg_clk);
                while (!(reg_req == 1'b0 && reg_ack == 1'b0 && span > 2)) begin
                    @(posedge reg_clk);
                    span++;
                end
            end
        join
        $display("BENCH NOTE write transfer spans %0d reg_clk cycles", span);

        ack_bound = 120;
        for (int kind = 0; kind < 3; kind++)
            for (int offset = 0; offset <= span + 1; offset++)
                sweep_pass(kind, offset);
        ack_bound = 12;

        release_sweep();

        // Short stream after the sweep
        both_reset_pulse();
        reset_shadow();
        repeat (2) @(posedge reg_clk);
        run_traffic("stream after the reset sweep");
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    longint watchdog_cycles = 400000;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        load_case();
        reset_shadow();
        reg_clk_drift = test == "registers" || test == "reg_reset" || test == "reset_sweep" || test == "core_reset";
        $display("BENCH run %s case %s seed %0d clk %0.4f ns", test, case_file(""), seed, clk_period);

        case (test)
            "workload": ;
            "l2_backpressure": begin
                l2_ready_percent = 50;
                burst_max        = 24;
            end
            "l1_backpressure": begin
                l1_ready_percent = 50;
                burst_max        = 16;
                l1_stall_at      = l1_count / 3;
                l1_stall         = 300;
            end
            "temporal_backpressure": begin
                temporal_out_ready_percent = 50;
                burst_max                  = 16;
                temporal_out_stall_at      = temporal_out_count / 3;
                temporal_out_stall         = 300;
            end
            "throttle": begin
                source_valid_percent       = 70;
                base_valid_percent         = 60;
                temporal_in_valid_percent  = 60;
                gap_per_mille              = 15;
                base_gap                   = 200;
                temporal_in_gap            = 250;
                source_gap                 = 20;
                l1_ready_percent           = 60;
                l2_ready_percent           = 60;
                temporal_out_ready_percent = 60;
                burst_max                  = 12;
                scramble                   = 1'b1;
            end
            "late_temporal": temporal_hold = 100;
            "held_outputs": output_hold_step = 2;
            "narrow", "extremes", "short": begin
                source_valid_percent       = 90;
                base_valid_percent         = 90;
                temporal_in_valid_percent  = 90;
                l1_ready_percent           = 90;
                l2_ready_percent           = 90;
                temporal_out_ready_percent = 90;
                burst_max                  = 4;
            end
            "registers": begin
                source_valid_percent = 95;
                l2_ready_percent     = 95;
                burst_max            = 4;
            end
            "core_reset", "reg_reset", "reset_sweep": ;
            default: fail($sformatf("unknown test %s", test));
        endcase

        if (test == "reset_sweep") begin
            run_reset_sweep();
        end else begin
            standard_start();
            case (test)
                "registers":  run_registers();
                "core_reset": run_core_reset();
                "reg_reset":  run_reg_reset();
                default:      run_traffic({test, " run"});
            endcase
        end
        finish();
    end

    // Watchdog
    // A run fails when no stream and no register access has moved for
    // 20,000 cycles, or after 400,000 cycles in all.
    longint progress_cycle = 0;
    longint progress_sum   = 0;

    always @(posedge clk) begin
        automatic longint sum = source_index + base_index + temporal_in_index + l1_received + l2_received
                              + temporal_out_received + u_registers.acks;
        if (sum != progress_sum) begin
            progress_sum   <= sum;
            progress_cycle <= cycle;
        end else if (cycle - progress_cycle > 20000 || cycle >= watchdog_cycles) begin
            watchdog();
        end
    end

    task automatic watchdog();
        error($sformatf("watchdog after %0d cycles: source %0d/%0d, base %0d/%0d, temporal in %0d/%0d, l1 %0d/%0d, l2 %0d/%0d, temporal out %0d/%0d",
                        cycle, source_index, source_count, base_index, base_count, temporal_in_index, temporal_in_count,
                        l1_received, l1_count, l2_received, l2_count, temporal_out_received, temporal_out_count));
        finish();
    endtask

    // Figures and verdict
    task automatic finish();
        int errors;
        if (worst_latency < 0)
            error("no tile qualified for the decision latency (l2_ready high from the last source beat)");
        else
            $display("FIGURE decision_latency_cycles %0d", worst_latency);
        $display("BENCH NOTE %0d tiles measured for latency, %0d decided before their last source beat",
                 qualified_tiles, early_tiles);
        $display("BENCH NOTE worst reg_ack latency %0d reg_clk cycles", u_registers.worst_latency);
        if (test == "workload" && first_source_cycle >= 0) begin
            automatic real rate = 8.0 * source_handshakes / real'(last_source_cycle - first_source_cycle + 1);
            $display("FIGURE samples_per_cycle %0.3f", rate);
            $display("FIGURE lanes %0d", LANES);
            if (rate < 0.985 * LANES)
                error($sformatf("samples_per_cycle %0.3f below %0.3f", rate, 0.985 * LANES));
        end
        if (temporal_hold > 0) begin
            if (late_tiles == 0)
                error("no source beat waited for late temporal beats");
            else
                $display("BENCH NOTE %0d source beats waited %0d to %0d cycles for their temporal beats", late_tiles,
                         late_wait_min, late_wait_max);
            if (late_tiles > 0 && late_wait_min <= temporal_hold)
                error($sformatf("a source beat was taken %0d cycles after it was offered, before its temporal beats",
                                late_wait_min));
        end
        if (output_hold_step > 0)
            report_output_hold();
        $display("FIGURE cycles %0d", cycle);
        errors = total_errors();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

endmodule
