// ==========================================================================
// enable_tb.sv
// Input acceptance against CTRL.ENABLE and reset
// ==========================================================================

`timescale 1ns/1ps

module enable_tb;

    // ======================================================================
    // Constants
    // ======================================================================

    localparam int SOURCE_BEATS   = 162;
    localparam int BASE_BEATS     = 81;
    localparam int TEMPORAL_BEATS = 128;
    localparam int L1_BEATS       = 64;
    localparam int BASE_LEVEL     = 512;
    localparam int CAPTURE        = 2048;

    localparam logic [7:0] CTRL      = 8'h04;
    localparam logic [7:0] LUMA_SIZE = 8'h0C;
    localparam logic [7:0] L1_QUANT  = 8'h14;
    localparam logic [7:0] L1_STEP   = 8'h18;
    localparam logic [7:0] L2_QUANT  = 8'h1C;
    localparam logic [7:0] L2_STEP   = 8'h20;

    // L-2 settings of the stale beat run, the reset values
    localparam int L2_RECIP = 'h1000;
    localparam int L2_ROUND = 'h4000;
    localparam int L2_SCALE = 16;

    localparam int CYCLE_LIMIT = 20000;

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
    logic         temporal_out_tlast;
    logic [127:0] l2_data;
    logic         l2_valid;
    logic         l2_last;
    logic         l2_refresh;
    logic [63:0]  l1_data;
    logic         l1_valid;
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
        .temporal_out_tready (1'b1),
        .temporal_out_tlast  (temporal_out_tlast),
        .l2_data             (l2_data),
        .l2_valid            (l2_valid),
        .l2_ready            (1'b1),
        .l2_last             (l2_last),
        .l2_refresh          (l2_refresh),
        .l1_data             (l1_data),
        .l1_valid            (l1_valid),
        .l1_ready            (1'b1),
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

    string test;
    int    bench_errors = 0;

    task automatic error(input string text);
        bench_errors++;
        if (bench_errors <= 20)
            $display("BENCH ERROR at %0t: %s", $time, text);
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

    function automatic logic [31:0] plane_size(input int columns, input int block_rows);
        return 32'(block_rows << 18 | columns << 5);
    endfunction

    // ======================================================================
    // Pictures
    // ======================================================================

    // Every sample is a hash of its position, and the base is flat. With an
    // L-1 reciprocal of 0 every L-1 level is 0, so the reconstruction and the
    // prediction equal the base and the intra candidate C of a 2x2 group is
    // the transform of source minus BASE_LEVEL.
    localparam int THIS_PLANE = 0;
    localparam int NEXT_PLANE = 1;

    int plane_columns = 2;

    function automatic logic [31:0] scramble(input int value, input int salt);
        logic [31:0] x;
        x = value * 32'h9E3779B1 ^ salt * 32'h85EBCA77;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A2D39;
        return x ^ (x >> 15);
    endfunction

    function automatic int sample(input int plane, input int row, input int column);
        return int'(scramble(row * 8192 + column, plane + 1) & 32'h3FF);
    endfunction

    function automatic int intra(input int plane, input int index, input int lane);
        int tile  = index / TEMPORAL_BEATS;
        int beat  = index % TEMPORAL_BEATS;
        int top   = 32 * (tile / plane_columns) + 4 * (beat / 16) + 2 * (beat % 2);
        int left  = 32 * (tile % plane_columns) + 4 * (beat / 2 % 8) + 2 * (lane / 4);
        int a     = sample(plane, top, left) - BASE_LEVEL;
        int b     = sample(plane, top, left + 1) - BASE_LEVEL;
        int c     = sample(plane, top + 1, left) - BASE_LEVEL;
        int d     = sample(plane, top + 1, left + 1) - BASE_LEVEL;
        case (lane % 4)
            0:       return a + b + c + d;
            1:       return a - b + c - d;
            2:       return a + b - c - d;
            default: return a - b - c + d;
        endcase
    endfunction

    // Half of each intra candidate, so that the temporal cost is about half
    // the intra cost
    function automatic int temporal(input int plane, input int index, input int lane);
        return intra(plane, index, lane) >>> 1;
    endfunction

    function automatic logic [127:0] source_beat(input int index);
        int tile  = index / SOURCE_BEATS;
        int beat  = index % SOURCE_BEATS;
        int top   = 32 * (tile / plane_columns) + 4 * (beat / 18) + 2 * (beat % 2);
        int left  = 32 * (tile % plane_columns) + 4 * (beat / 2 % 9);
        logic [127:0] data;
        for (int n = 0; n < 8; n++)
            data[16 * n +: 16] = 16'(sample(THIS_PLANE, top + n / 4, left + n % 4));
        return data;
    endfunction

    function automatic logic [127:0] temporal_beat(input int plane, input int index);
        logic [127:0] data;
        for (int n = 0; n < 8; n++)
            data[16 * n +: 16] = 16'(temporal(plane, index, n));
        return data;
    endfunction

    // ======================================================================
    // Input streams
    // ======================================================================

    // Each stream offers its beats in order up to its limit. While
    // follow_source is set, temporal in stops at the end of the tile that
    // the source stream is in.
    logic source_offer   = 1'b0;
    logic base_offer     = 1'b0;
    logic temporal_offer = 1'b0;
    logic follow_source  = 1'b0;
    logic stale_offer    = 1'b0;
    logic stale_taken    = 1'b0;
    int   source_limit   = 0;
    int   base_limit     = 0;
    int   temporal_limit = 0;
    int   source_index   = 0;
    int   base_index     = 0;
    int   temporal_index = 0;
    int   temporal_end;

    always_comb begin
        temporal_end = follow_source ? TEMPORAL_BEATS * (source_index / SOURCE_BEATS + 1) : temporal_limit;

        source_tvalid = source_offer && source_index < source_limit;
        source_tdata  = source_beat(source_index);
        source_tlast  = source_index % SOURCE_BEATS == SOURCE_BEATS - 1;
        source_tuser  = {2'b00, source_index == 0};

        base_tvalid = base_offer && base_index < base_limit;
        base_tdata  = {4{16'(BASE_LEVEL)}};
        base_tlast  = base_index % BASE_BEATS == BASE_BEATS - 1;

        if (stale_offer) begin
            temporal_in_tvalid = !stale_taken;
            temporal_in_tdata  = temporal_beat(NEXT_PLANE, 0);
        end else begin
            temporal_in_tvalid = temporal_offer && temporal_index < temporal_end;
            temporal_in_tdata  = temporal_beat(THIS_PLANE, temporal_index);
        end
        temporal_in_tlast = temporal_index % TEMPORAL_BEATS == TEMPORAL_BEATS - 1;
    end

    task automatic restart_streams();
        source_index   <= 0;
        base_index     <= 0;
        temporal_index <= 0;
    endtask

    // ======================================================================
    // Handshakes
    // ======================================================================

    // While closed is set no input may be taken. The first taken beats are
    // printed with their cycle after the point of judgement.
    logic   closed         = 1'b0;
    longint closed_cycle   = 0;
    int     source_taken   = 0;
    int     base_taken     = 0;
    int     temporal_taken = 0;
    longint stale_cycle    = 0;
    longint input_cycle    = 0;

    always @(posedge clk) begin
        if (source_tvalid && source_tready || base_tvalid && base_tready || temporal_in_tvalid && temporal_in_tready)
            input_cycle <= cycle + 1;

        if (source_tvalid && source_tready) begin
            source_index <= source_index + 1;
            if (closed) begin
                source_taken++;
                error($sformatf("source beat %0d taken at clk edge %0d after the point of judgement",
                                source_index, cycle + 1 - closed_cycle));
            end
        end

        if (base_tvalid && base_tready) begin
            base_index <= base_index + 1;
            if (closed) begin
                base_taken++;
                error($sformatf("base beat %0d taken at clk edge %0d after the point of judgement",
                                base_index, cycle + 1 - closed_cycle));
            end
        end

        if (temporal_in_tvalid && temporal_in_tready) begin
            if (stale_offer) begin
                stale_taken <= 1'b1;
                stale_cycle <= cycle + 1;
            end else begin
                temporal_index <= temporal_index + 1;
            end
            if (closed) begin
                temporal_taken++;
                error($sformatf("temporal in beat %0d taken at clk edge %0d after the point of judgement",
                                temporal_index, cycle + 1 - closed_cycle));
            end
        end
    end

    // ======================================================================
    // Output capture
    // ======================================================================

    // Every output is always ready. Capture starts once power-up is over,
    // because the outputs hold arbitrary values before the first reset acts.
    // Pass 0 holds the beats before the core reset and pass 1 those after it.
    logic         capture = 1'b0;
    int           pass    = 0;
    logic [129:0] l2_beats       [0:1][0:CAPTURE-1];
    logic [128:0] temporal_beats [0:1][0:CAPTURE-1];
    logic [64:0]  l1_beats       [0:1][0:CAPTURE-1];
    int           l2_count       [0:1];
    int           temporal_count [0:1];
    int           l1_count       [0:1];

    initial begin
        for (int p = 0; p < 2; p++) begin
            l2_count[p]       = 0;
            temporal_count[p] = 0;
            l1_count[p]       = 0;
        end
    end

    always @(posedge clk) begin
        if (capture && l2_valid) begin
            if (l2_count[pass] < CAPTURE)
                l2_beats[pass][l2_count[pass]] <= {l2_refresh, l2_last, l2_data};
            l2_count[pass] <= l2_count[pass] + 1;
        end
        if (capture && temporal_out_tvalid) begin
            if (temporal_count[pass] < CAPTURE)
                temporal_beats[pass][temporal_count[pass]] <= {temporal_out_tlast, temporal_out_tdata};
            temporal_count[pass] <= temporal_count[pass] + 1;
        end
        if (capture && l1_valid) begin
            if (l1_count[pass] < CAPTURE)
                l1_beats[pass][l1_count[pass]] <= {l1_last, l1_data};
            l1_count[pass] <= l1_count[pass] + 1;
        end
    end

    // ======================================================================
    // Resets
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
        registers_armed = 1'b1;
        capture         = 1'b1;
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    // Run enable_at_reset
    task automatic run_enable_at_reset();
        power_up();
        @(posedge clk);
        source_limit   <= 2 * SOURCE_BEATS;
        base_limit     <= 2 * BASE_BEATS;
        temporal_limit <= 2 * TEMPORAL_BEATS;
        source_offer   <= 1'b1;
        base_offer     <= 1'b1;
        temporal_offer <= 1'b1;
        closed         <= 1'b1;
        closed_cycle   <= cycle + 1;

        repeat (2000) @(posedge clk);
        closed <= 1'b0;
        @(posedge clk);
        $display("BENCH NOTE beats taken in 2000 cycles with CTRL.ENABLE 0: source %0d, base %0d, temporal in %0d",
                 source_taken, base_taken, temporal_taken);
    endtask

    // Run enable_cleared
    // The clearing write is carried out at one clk edge before reg_ack
    // rises, and acceptance stops at the next beat, so no input may be
    // taken at any clk edge after the rise of reg_ack.
    task automatic run_enable_cleared();
        int     source_at_clear;
        int     temporal_at_clear;
        logic   cleared = 1'b0;
        longint last_input;

        plane_columns = 4;
        power_up();
        u_registers.write(LUMA_SIZE, plane_size(4, 16));
        u_registers.write(CTRL, 32'h1);

        @(posedge clk);
        source_limit   <= 8 * SOURCE_BEATS;
        base_limit     <= 8 * BASE_BEATS;
        temporal_limit <= 8 * TEMPORAL_BEATS;
        follow_source  <= 1'b1;
        source_offer   <= 1'b1;
        base_offer     <= 1'b1;
        temporal_offer <= 1'b1;

        while (source_index < 400)
            @(posedge clk);
        fork
            begin
                u_registers.write(CTRL, 32'h0);
                cleared = 1'b1;
            end
        join_none
        @(posedge reg_ack);
        closed            = 1'b1;
        closed_cycle      = cycle;
        last_input        = input_cycle;
        source_at_clear   = source_index;
        temporal_at_clear = temporal_index;

        @(posedge clk);
        follow_source <= 1'b0;
        repeat (3000) @(posedge clk);
        closed <= 1'b0;
        while (!cleared)
            @(posedge clk);
        $display("BENCH NOTE reg_ack rose at source beat %0d and temporal in beat %0d, %0d clk edges after the last input beat",
                 source_at_clear, temporal_at_clear, closed_cycle - last_input);
        $display("BENCH NOTE %0d L-2 beats left in all", l2_count[0]);
        $display("BENCH NOTE beats taken in 3000 cycles after reg_ack: source %0d, base %0d, temporal in %0d",
                 source_taken, base_taken, temporal_taken);
        if (temporal_at_clear <= 2 * TEMPORAL_BEATS)
            error($sformatf("temporal in had taken only %0d beats when reg_ack rose, more than %0d needed",
                            temporal_at_clear, 2 * TEMPORAL_BEATS));
    endtask

    // Run stale_beat
    function automatic int quantize(input int value, input int recip, input int rounding);
        longint magnitude = value < 0 ? -value : value;
        int     level     = int'((magnitude * recip + rounding) >>> 16);
        return value < 0 ? -level : level;
    endfunction

    function automatic int dequantize(input int level, input int scale);
        int magnitude = (level < 0 ? -level : level) * scale;
        if (magnitude > 32767)
            magnitude = 32767;
        return level < 0 ? -magnitude : magnitude;
    endfunction

    function automatic string lanes(input logic [127:0] data);
        string text = $sformatf("%0d", $signed(data[15:0]));
        for (int n = 1; n < 8; n++) begin
            string separator = n == 4 ? " | " : ", ";
            text = {text, separator, $sformatf("%0d", $signed(data[16 * n +: 16]))};
        end
        return text;
    endfunction

    task automatic program_plane();
        u_registers.write(LUMA_SIZE, plane_size(2, 8));
        u_registers.write(L1_QUANT, 32'h0);
        u_registers.write(L1_STEP, 32'h10);
        u_registers.write(L2_QUANT, 32'(L2_ROUND << 16 | L2_RECIP));
        u_registers.write(L2_STEP, 32'(L2_SCALE));
        u_registers.write(CTRL, 32'h1);
    endtask

    task automatic send_plane();
        @(posedge clk);
        source_limit   <= 2 * SOURCE_BEATS;
        base_limit     <= 2 * BASE_BEATS;
        temporal_limit <= 2 * TEMPORAL_BEATS;
        source_offer   <= 1'b1;
        base_offer     <= 1'b1;
        temporal_offer <= 1'b1;
        while (l2_count[pass] < 2 * TEMPORAL_BEATS || temporal_count[pass] < 2 * TEMPORAL_BEATS
               || l1_count[pass] < 2 * L1_BEATS)
            @(posedge clk);
        repeat (100) @(posedge clk);
        source_offer   <= 1'b0;
        base_offer     <= 1'b0;
        temporal_offer <= 1'b0;
    endtask

    // Costs of the bench's own coding, which must favour the temporal
    // candidate in both tiles
    task automatic check_costs();
        for (int tile = 0; tile < 2; tile++) begin
            longint intra_cost    = 0;
            longint temporal_cost = 0;
            for (int k = tile * TEMPORAL_BEATS; k < (tile + 1) * TEMPORAL_BEATS; k++)
                for (int n = 0; n < 8; n++) begin
                    int candidate = intra(THIS_PLANE, k, n);
                    int residual  = candidate - temporal(THIS_PLANE, k, n);
                    intra_cost    += candidate < 0 ? -candidate : candidate;
                    temporal_cost += residual < 0 ? -residual : residual;
                end
            $display("BENCH NOTE tile %0d intra cost %0d, temporal cost %0d", tile, intra_cost, temporal_cost);
            if (temporal_cost >= intra_cost)
                error($sformatf("tile %0d data does not favour the temporal candidate", tile));
        end
    endtask

    // Pass 0 against the bench's own coding. Every tile must keep its
    // temporal candidate, so that the replay has something to lose.
    task automatic check_first_pass();
        if (l2_count[0] != 2 * TEMPORAL_BEATS || temporal_count[0] != 2 * TEMPORAL_BEATS || l1_count[0] != 2 * L1_BEATS)
            error($sformatf("before the reset %0d L-2, %0d temporal out and %0d L-1 beats, expected %0d, %0d and %0d",
                            l2_count[0], temporal_count[0], l1_count[0], 2 * TEMPORAL_BEATS, 2 * TEMPORAL_BEATS,
                            2 * L1_BEATS));
        for (int tile = 0; tile < 2; tile++)
            if (l2_beats[0][tile * TEMPORAL_BEATS][129])
                error($sformatf("precondition: tile %0d left with l2_refresh 1 before the reset", tile));

        for (int k = 0; k < 2 * TEMPORAL_BEATS; k++) begin
            logic [129:0] l2_expected;
            logic [128:0] temporal_expected;
            l2_expected = {1'b0, k % TEMPORAL_BEATS == TEMPORAL_BEATS - 1, 128'd0};
            temporal_expected = {k % TEMPORAL_BEATS == TEMPORAL_BEATS - 1, 128'd0};
            for (int n = 0; n < 8; n++) begin
                int previous = temporal(THIS_PLANE, k, n);
                int level    = quantize(intra(THIS_PLANE, k, n) - previous, L2_RECIP, L2_ROUND);
                int updated  = previous + dequantize(level, L2_SCALE);
                updated = updated > 16383 ? 16383 : updated < -16384 ? -16384 : updated;
                l2_expected[16 * n +: 16]       = 16'(level);
                temporal_expected[16 * n +: 16] = 16'(updated);
            end
            if (l2_beats[0][k] !== l2_expected)
                error($sformatf("before the reset, L-2 beat %0d: %s refresh %0d last %0d, expected %s refresh 0 last %0d",
                                k, lanes(l2_beats[0][k][127:0]), l2_beats[0][k][129], l2_beats[0][k][128],
                                lanes(l2_expected[127:0]), l2_expected[128]));
            if (temporal_beats[0][k] !== temporal_expected)
                error($sformatf("before the reset, temporal out beat %0d: %s last %0d, expected %s last %0d",
                                k, lanes(temporal_beats[0][k][127:0]), temporal_beats[0][k][128],
                                lanes(temporal_expected[127:0]), temporal_expected[128]));
        end

        for (int k = 0; k < 2 * L1_BEATS; k++)
            if (l1_beats[0][k] !== {k % L1_BEATS == L1_BEATS - 1, 64'd0})
                error($sformatf("before the reset, L-1 beat %0d: %h", k, l1_beats[0][k]));
    endtask

    // Replay against pass 0
    task automatic check_replay();
        if (l2_count[1] != l2_count[0] || temporal_count[1] != temporal_count[0] || l1_count[1] != l1_count[0])
            error($sformatf("after the reset %0d L-2, %0d temporal out and %0d L-1 beats, before it %0d, %0d and %0d",
                            l2_count[1], temporal_count[1], l1_count[1], l2_count[0], temporal_count[0],
                            l1_count[0]));

        for (int k = 0; k < l2_count[0] && k < CAPTURE; k++) begin
            if (l2_beats[1][k] !== l2_beats[0][k])
                error($sformatf("L-2 beat %0d of tile %0d after the reset is %s with l2_refresh %0d instead of %s with l2_refresh %0d",
                                k % TEMPORAL_BEATS, k / TEMPORAL_BEATS, lanes(l2_beats[1][k][127:0]),
                                l2_beats[1][k][129], lanes(l2_beats[0][k][127:0]), l2_beats[0][k][129]));
            if (temporal_beats[1][k] !== temporal_beats[0][k])
                error($sformatf("temporal out beat %0d of tile %0d after the reset is %s instead of %s",
                                k % TEMPORAL_BEATS, k / TEMPORAL_BEATS, lanes(temporal_beats[1][k][127:0]),
                                lanes(temporal_beats[0][k][127:0])));
        end

        for (int k = 0; k < l1_count[0] && k < CAPTURE; k++)
            if (l1_beats[1][k] !== l1_beats[0][k])
                error($sformatf("L-1 beat %0d after the reset is %h instead of %h", k, l1_beats[1][k], l1_beats[0][k]));
    endtask

    task automatic run_stale_beat();
        longint rise_cycle;

        check_costs();
        power_up();
        program_plane();
        send_plane();
        check_first_pass();

        // rst_n alone, with one temporal beat of the next plane offered from
        // the eighth clk edge of the reset, when every ready must be low
        @(negedge clk);
        rst_n = 1'b0;
        pass  = 1;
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
                repeat (8) @(posedge clk);
                stale_offer <= 1'b1;
            end
        join
        rise_cycle = cycle;
        repeat (200) @(posedge clk);
        stale_offer <= 1'b0;
        if (stale_taken)
            $display("BENCH NOTE temporal in took the stale beat at clk edge %0d after rst_n rose", stale_cycle - rise_cycle);

        // Restart of the same plane at its first tile
        restart_streams();
        program_plane();
        send_plane();
        check_replay();
    endtask

    // ======================================================================
    // Main
    // ======================================================================

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "enable_at_reset";
        $display("BENCH run %s clk %0.4f ns", test, clk_period);
        case (test)
            "enable_at_reset": run_enable_at_reset();
            "enable_cleared":  run_enable_cleared();
            "stale_beat":      run_stale_beat();
            default:           error($sformatf("unknown test %s", test));
        endcase
        finish();
    end

    // Watchdog
    always @(posedge clk)
        if (cycle >= CYCLE_LIMIT) begin
            error($sformatf("watchdog after %0d cycles: source %0d, base %0d, temporal in %0d, L-2 %0d, temporal out %0d, L-1 %0d",
                            cycle, source_index, base_index, temporal_index, l2_count[pass], temporal_count[pass],
                            l1_count[pass]));
            finish();
        end

    task automatic finish();
        automatic int errors = bench_errors + u_registers.errors;
        $display("BENCH NOTE %0d cycles", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

endmodule
