// Top-level testbench

`timescale 1ns/1ps

module rid_imager_tb #(
    parameter int LANES = 2
);

    import rid_bench_pkg::*;

    localparam int FAB_PERIOD_PS = 1250;
    localparam int RESYNC_LIMIT = 6;

    // Ports
    logic         core_clk;
    logic         fab_clk;
    logic         core_rst_n;
    logic         fab_rst_n;
    logic [63:0]  in_data;
    logic         in_valid;
    logic         in_last;
    logic         in_ready;
    logic [127:0] out_tdata;
    logic [47:0]  out_tuser;
    logic         out_tvalid;
    logic         out_tlast;
    logic         out_tready;
    logic         scan_en;
    logic         scan_mode;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    // Cell c belongs to lane c mod LANES
    // Sign-off also runs the bench on netlists, which keep no parameters, so the block
    // takes the bench's LANES only in a build that defines BENCH_SETS_LANES.
`ifdef BENCH_SETS_LANES
    rid_imager #(
        .LANES(LANES)
    ) dut (
`else
    rid_imager dut (
`endif
        .core_clk   (core_clk),
        .fab_clk    (fab_clk),
        .core_rst_n (core_rst_n),
        .fab_rst_n  (fab_rst_n),
        .in_data    (in_data),
        .in_valid   (in_valid),
        .in_last    (in_last),
        .in_ready   (in_ready),
        .out_tdata  (out_tdata),
        .out_tuser  (out_tuser),
        .out_tvalid (out_tvalid),
        .out_tlast  (out_tlast),
        .out_tready (out_tready),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    int stream_violations;
    int stream_packets;

    rid_stream_checker u_stream_checker (
        .clk        (fab_clk),
        .rst_n      (fab_rst_n),
        .tdata      (out_tdata),
        .tuser      (out_tuser),
        .tvalid     (out_tvalid),
        .tlast      (out_tlast),
        .tready     (out_tready),
        .violations (stream_violations),
        .packets    (stream_packets)
    );

    // Run settings
    string       test_name;
    int unsigned seed;
    real         core_period;
    int          core_period_ps;
    bit          clocks_running = 1'b0;

    // Errors
    int     error_count = 0;
    longint core_cycle = 0;
    longint fab_cycle = 0;

    function automatic void fail(string text);
        error_count++;
        $display("ERROR at %0.3f ns (core cycle %0d, fab cycle %0d): %s", $realtime, core_cycle, fab_cycle, text);
        if (error_count >= 20) begin
            $display("BENCH FAIL: stopped after %0d errors", error_count);
            $finish;
        end
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        wait (clocks_running);
        forever begin
            #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
            core_clk = 1'b1;
            #(real'(core_period_ps / 2) / 1000.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        fab_clk = 1'b0;
        wait (clocks_running);
        #(real'(random_range(100, FAB_PERIOD_PS - 100)) / 1000.0);
        forever begin
            #(real'(FAB_PERIOD_PS / 2) / 1000.0);
            fab_clk = 1'b1;
            #(real'(FAB_PERIOD_PS - FAB_PERIOD_PS / 2) / 1000.0);
            fab_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        core_cycle++;
    end

    always @(posedge fab_clk) begin
        fab_cycle++;
    end

    // Reference model and expected packets
    rid_model_pkg::rid_model model;
    packet_t  expected_packets[][$];
    packet_t  legacy_packets[][$];
    bit       legacy_active;
    int       legacy_delivered;
    bit       resync[LANES];
    int       resync_dropped[LANES];

    function automatic void collect_expected();
        logic [127:0] beats[16];
        logic [47:0]  user;
        packet_t      packet;
        for (int lane = 0; lane < LANES; lane++) begin
            while (model.pending(lane) > 0) begin
                void'(model.pop(lane, beats, user));
                packet.user = user;
                for (int j = 0; j < 16; j++) begin
                    packet.data[j] = beats[j];
                end
                expected_packets[lane].push_back(packet);
            end
        end
    endfunction

    function automatic int expected_total();
        int total;
        total = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            total += expected_packets[lane].size();
        end
        return total;
    endfunction

    // Ingress driver
    // Beats change on the falling edge, so any gated ingress clock samples them cleanly.
    beat_t  send_queue[$];
    beat_t  offer;
    bit     offer_valid;
    bit     offer_taken;
    int     gap_percent;
    longint beats_accepted;

    always @(posedge core_clk) begin
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
            if (core_rst_n !== 1'b1) begin
                fail("ingress beat accepted while core_rst_n is low");
            end
            offer_taken = 1'b1;
            beats_accepted++;
            model.push_beat(in_data, in_last);
            collect_expected();
        end
    end

    always @(negedge core_clk) begin
        if (offer_taken) begin
            offer_valid = 1'b0;
            offer_taken = 1'b0;
        end
        if (!offer_valid && send_queue.size() > 0 && !random_percent(gap_percent)) begin
            offer = send_queue.pop_front();
            offer_valid = 1'b1;
        end
        in_valid = offer_valid;
        if (offer_valid) begin
            in_data = offer.data;
            in_last = offer.last;
        end else begin
            in_data = {random_word(), random_word()};
            in_last = random_word() % 2 == 1;
        end
    end

    function automatic bit ingress_idle();
        return send_queue.size() == 0 && !offer_valid;
    endfunction

    // Drop whatever the resampler has not sent, as it does on a core reset
    function automatic void abandon_ingress();
        send_queue.delete();
        offer_valid = 1'b0;
        offer_taken = 1'b0;
    endfunction

    // Ready driver
    typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN} ready_mode_t;
    ready_mode_t ready_mode;
    int          ready_percent;
    int          ready_high_cycles;
    int          ready_low_cycles;
    int          ready_phase;

    always @(negedge fab_clk) begin
        case (ready_mode)
            READY_HIGH:    out_tready = 1'b1;
            READY_LOW:     out_tready = 1'b0;
            READY_RANDOM:  out_tready = random_percent(ready_percent);
            READY_PATTERN: out_tready = (fab_cycle + longint'(ready_phase)) % longint'(ready_high_cycles + ready_low_cycles)
                                        < longint'(ready_high_cycles);
            default:       out_tready = 1'b1;
        endcase
    end

    // Reset checks
    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            if (in_ready !== 1'b0) begin
                fail($sformatf("in_ready is %b while core_rst_n is low", in_ready));
            end
        end else begin
            if ($isunknown(in_ready)) begin
                fail("in_ready is unknown after reset");
            end
        end
    end

    always @(posedge fab_clk) begin
        if (fab_rst_n !== 1'b1 && out_tvalid === 1'b1 && out_tready === 1'b1) begin
            fail("egress beat transferred while fab_rst_n is low");
        end
    end

    // Check the ports on the first edges after each reset ends
    // The logic behind a port stays in reset through the third edge of its clock after the
    // reset rises, two synchronizer edges and the functional reset register, so the port
    // must offer no transfer on those edges.
    int core_release_edges = 8;
    int fab_release_edges = 8;
    int core_releases_checked = 0;
    int fab_releases_checked = 0;

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            core_release_edges = 0;
        end else if (core_release_edges < 8) begin
            core_release_edges++;
            if (core_release_edges <= 3 && in_ready !== 1'b0) begin
                fail($sformatf("in_ready is %b on core_clk edge %0d after core_rst_n rises", in_ready, core_release_edges));
            end
            if (core_release_edges == 3) begin
                core_releases_checked++;
            end
        end
    end

    always @(posedge fab_clk) begin
        if (fab_rst_n !== 1'b1) begin
            fab_release_edges = 0;
        end else if (fab_release_edges < 8) begin
            fab_release_edges++;
            if (fab_release_edges <= 3 && out_tvalid !== 1'b0) begin
                fail($sformatf("out_tvalid is %b on fab_clk edge %0d after fab_rst_n rises", out_tvalid, fab_release_edges));
            end
            if (fab_release_edges == 3) begin
                fab_releases_checked++;
            end
        end
    end

    // Egress monitor
    packet_t receive_packet;
    int      receive_beats;
    logic [47:0] partial_user;
    bit      partial_dropped;
    longint  packets_received;
    realtime packet_times[$];

    always @(posedge fab_clk) begin
        if (fab_rst_n !== 1'b1) begin
            if (receive_beats != 0) begin
                $display("note: fab reset discards a partial packet of %0d beats", receive_beats);
                partial_user = receive_packet.user;
                partial_dropped = 1'b1;
            end
            receive_beats = 0;
        end else if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
            receive_packet.data[receive_beats] = out_tdata;
            receive_packet.user = out_tuser;
            receive_beats++;
            if (out_tlast === 1'b1 || receive_beats == 16) begin
                if (receive_beats != 16) begin
                    fail($sformatf("egress packet of %0d beats (%s)", receive_beats, describe_user(out_tuser)));
                end
                receive_beats = 0;
                check_packet(receive_packet);
            end
        end
    end

    // Window loop check
    // With both exponents 0 the bins are the exact FFT values, so the bench scores the frame
    // itself and predicts the window and scale shift of frame f + 4 from its own table copy.
    // A cell keeps the table that stood when it was accepted, since a later table packet waits
    // for it to finish.
    typedef logic [63:0][27:0] window_table_t;

    window_table_t table_copy;
    window_table_t lane_tables[][$];
    window_table_t lane_table[LANES];
    int          cells_queued;
    bit          window_rule_active;
    int          window_rule_checks;
    int          window_rule_scores;
    int          lane_cell[LANES];
    int          lane_scores[LANES][512];

    localparam int SLOTS = LANES > 2 ? 8 : 4;

    // Cell c belongs to lane c mod LANES, but the cell field of out_tuser has
    // three bits, so at three lanes the lane is found from the expected heads.
    function automatic int packet_lane(packet_t got);
        if (8 % LANES == 0) begin
            return user_cell(got.user) % LANES;
        end
        for (int l = 0; l < LANES; l++) begin
            if (legacy_active && legacy_packets[l].size() > 0 && legacy_packets[l][0] === got) return l;
        end
        for (int l = 0; l < LANES; l++) begin
            if (expected_packets[l].size() > 0 && expected_packets[l][0] === got) return l;
        end
        for (int l = 0; l < LANES; l++) begin
            if (expected_packets[l].size() > 0 && user_cell(expected_packets[l][0].user) == user_cell(got.user)) return l;
        end
        for (int l = 0; l < LANES; l++) begin
            for (int i = 0; i < expected_packets[l].size() && i <= RESYNC_LIMIT; i++) begin
                if (resync[l] && expected_packets[l][i] === got) return l;
            end
        end
        return user_cell(got.user) % LANES;
    endfunction

    function automatic void check_window_rule(packet_t packet);
        int lane;
        int frame;
        int track;
        int shift;
        int code;
        bit shift_known;
        logic [27:0] entry;

        lane = packet_lane(packet);
        frame = user_frame(packet.user);
        track = user_track(packet.user);
        if (user_cell(packet.user) != lane_cell[lane]) begin
            lane_cell[lane] = user_cell(packet.user);
            for (int f = 0; f < 512; f++) begin
                lane_scores[lane][f] = -1;
            end
            if (lane_tables[lane].size() == 0) begin
                fail($sformatf("lane %0d starts cell %0d, for which the bench holds no table", lane, lane_cell[lane]));
            end else begin
                lane_table[lane] = lane_tables[lane].pop_front();
            end
        end

        shift = 0;
        shift_known = frame < 4;
        if (frame >= 4 && lane_scores[lane][frame - 4] >= 0) begin
            entry = lane_table[lane][lane_scores[lane][frame - 4]];
            code = int'(entry[2 * track +: 2]);
            shift = int'(entry[27:24]);
            shift_known = 1'b1;
            window_rule_checks++;
            if (window_lags(user_window(packet.user)) != window_lags(code)) begin
                fail($sformatf("frame %0d of lane %0d uses window code %0d, but frame %0d scored %0d, whose entry %h gives code %0d (%s)",
                               frame, lane, user_window(packet.user), frame - 4, lane_scores[lane][frame - 4],
                               entry, code, describe_user(packet.user)));
            end
        end

        if (shift_known) begin
            if (!exponent_fits(packet, 0, user_exponent1(packet.user) - 16 + shift)
                || !exponent_fits(packet, 1, user_exponent2(packet.user) - 16 + shift)) begin
                fail($sformatf("exponents do not match the bins for scale shift %0d (%s)", shift,
                               describe_user(packet.user)));
            end
            if (user_exponent1(packet.user) - 16 + shift == 0 && user_exponent2(packet.user) - 16 + shift == 0) begin
                lane_scores[lane][frame] = frame_score(packet);
                window_rule_scores++;
            end
        end
    endfunction

    // Scoreboard
    bit allow_leftover;

    function automatic string packet_difference(packet_t expected, packet_t got);
        string text;
        int differing;
        int first_distribution;
        int first_bin;
        text = "";
        if (expected.user !== got.user) begin
            text = $sformatf("out_tuser expected %h (%s), got %h (%s)", expected.user, describe_user(expected.user),
                             got.user, describe_user(got.user));
        end
        differing = 0;
        first_distribution = -1;
        first_bin = 0;
        for (int d = 0; d < 2; d++) begin
            for (int k = 0; k < 64; k++) begin
                if (packet_bin(expected, d, k) != packet_bin(got, d, k)) begin
                    if (first_distribution < 0) begin
                        first_distribution = d;
                        first_bin = k;
                    end
                    differing++;
                end
            end
        end
        if (differing > 0) begin
            text = {text, $sformatf("%s%0d of 128 bins differ, first bin %0d of n%0d (beat %0d) expected %0d, got %0d",
                                    text.len() > 0 ? "; " : "", differing, first_bin - 32, first_distribution + 1,
                                    8 * first_distribution + first_bin / 8,
                                    packet_bin(expected, first_distribution, first_bin),
                                    packet_bin(got, first_distribution, first_bin))};
        end
        return text;
    endfunction

    function automatic void check_packet(packet_t got);
        int lane;
        int found;
        int dropped_total;

        lane = packet_lane(got);
        packets_received++;
        packet_times.push_back($realtime);

        // Check exponents of frames that use no scale shift
        if (user_frame(got.user) < 4) begin
            if (!exponent_fits(got, 0, user_exponent1(got.user) - 16)
                || !exponent_fits(got, 1, user_exponent2(got.user) - 16)) begin
                fail($sformatf("block exponent out of range or not the smallest (%s)", describe_user(got.user)));
            end
        end
        if (window_rule_active) begin
            check_window_rule(got);
        end

        // Take committed frames from before a core reset first
        if (legacy_active) begin
            if (legacy_packets[lane].size() > 0 && legacy_packets[lane][0] === got) begin
                void'(legacy_packets[lane].pop_front());
                legacy_delivered++;
                return;
            end
            $display("note: %0d frames committed before the core reset were delivered", legacy_delivered);
            legacy_active = 1'b0;
            for (int l = 0; l < LANES; l++) begin
                legacy_packets[l].delete();
            end
        end

        // Skip frames dropped by a fab reset
        if (resync[lane]) begin
            found = -1;
            for (int i = 0; i < expected_packets[lane].size() && i <= RESYNC_LIMIT; i++) begin
                if (found < 0 && expected_packets[lane][i] === got) begin
                    found = i;
                end
            end
            if (found < 0) begin
                fail($sformatf("lane %0d after fab reset: packet matches none of the next %0d expected (%s)",
                               lane, RESYNC_LIMIT + 1, describe_user(got.user)));
                return;
            end
            if (partial_dropped && got.user === partial_user) begin
                fail($sformatf("lane %0d sends the packet again that a fab reset cut off (%s)", lane,
                               describe_user(got.user)));
            end
            for (int i = 0; i < found; i++) begin
                void'(expected_packets[lane].pop_front());
            end
            resync_dropped[lane] += found;
            resync[lane] = 1'b0;
            // A packet cut off in the output pipeline may already have freed its slot for one more frame
            dropped_total = 0;
            for (int l = 0; l < LANES; l++) dropped_total += resync_dropped[l];
            if (dropped_total > SLOTS + int'(partial_dropped)) begin
                fail($sformatf("fab reset dropped %0d frames over all lanes, more than the %0d slots and output hold",
                               dropped_total, SLOTS));
            end
            $display("note: lane %0d resumes after fab reset, %0d frames dropped", lane, found);
        end

        if (expected_packets[lane].size() == 0) begin
            fail($sformatf("unexpected packet on lane %0d (%s)", lane, describe_user(got.user)));
            return;
        end
        if (expected_packets[lane][0] !== got) begin
            fail($sformatf("lane %0d packet %0d: %s", lane, packets_received,
                           packet_difference(expected_packets[lane][0], got)));
        end
        void'(expected_packets[lane].pop_front());
    endfunction

    // Stimulus
    int cell_i[1024];
    int cell_q[1024];
    int geometry_samples;

    typedef enum int {SAMPLES_ZERO, SAMPLES_NOISE, SAMPLES_TONE, SAMPLES_CHIRP, SAMPLES_MIXED,
                      SAMPLES_FULL_NEGATIVE, SAMPLES_FULL_RANDOM} samples_kind_t;

    function automatic int clamp16(real value);
        int rounded;
        rounded = int'(value);
        if (rounded > 32767) begin
            return 32767;
        end
        if (rounded < -32768) begin
            return -32768;
        end
        return rounded;
    endfunction

    function automatic void fill_segment(samples_kind_t kind, int first, int count, int amplitude);
        real frequency;
        real rate;
        real phase;
        frequency = real'(random_range(-1000, 1000)) / 1000.0 * 3.14159265;
        rate = real'(random_range(-1000, 1000)) / 1000.0 * 0.01;
        for (int n = first; n < first + count && n < 1024; n++) begin
            phase = frequency * real'(n - first) + rate * real'((n - first) * (n - first));
            case (kind)
                SAMPLES_NOISE: begin
                    cell_i[n] = random_range(-amplitude, amplitude);
                    cell_q[n] = random_range(-amplitude, amplitude);
                end
                SAMPLES_TONE: begin
                    cell_i[n] = clamp16(real'(amplitude) * $cos(frequency * real'(n - first)));
                    cell_q[n] = clamp16(real'(amplitude) * $sin(frequency * real'(n - first)));
                end
                SAMPLES_CHIRP: begin
                    cell_i[n] = clamp16(real'(amplitude) * $cos(phase));
                    cell_q[n] = clamp16(real'(amplitude) * $sin(phase));
                end
                SAMPLES_FULL_NEGATIVE: begin
                    cell_i[n] = -32768;
                    cell_q[n] = -32768;
                end
                SAMPLES_FULL_RANDOM: begin
                    cell_i[n] = random_range(-32768, 32767);
                    cell_q[n] = random_range(-32768, 32767);
                end
                default: begin
                    cell_i[n] = 0;
                    cell_q[n] = 0;
                end
            endcase
        end
    endfunction

    function automatic void make_samples(samples_kind_t kind, int amplitude);
        int position;
        int length;
        samples_kind_t part;
        if (kind != SAMPLES_MIXED) begin
            fill_segment(kind, 0, 1024, amplitude);
            return;
        end
        position = 0;
        while (position < 1024) begin
            length = random_range(24, 200);
            case (random_range(0, 5))
                0: part = SAMPLES_ZERO;
                1: part = SAMPLES_NOISE;
                2, 3: part = SAMPLES_TONE;
                default: part = SAMPLES_CHIRP;
            endcase
            fill_segment(part, position, length, random_range(amplitude / 4, amplitude));
            position += length;
        end
    endfunction

    function automatic void queue_beat(logic [63:0] data, bit last);
        beat_t beat;
        beat.data = data;
        beat.last = last;
        send_queue.push_back(beat);
    endfunction

    function automatic logic [63:0] sample_beat(int index);
        return {cell_q[2 * index + 1][15:0], cell_i[2 * index + 1][15:0], cell_q[2 * index][15:0],
                cell_i[2 * index][15:0]};
    endfunction

    // Queue a cell from cell_i and cell_q; a short cell ends early, extra beats follow the samples
    function automatic void queue_cell(int track, int window, int short_beats = 0, int extra_beats = 0);
        int beats;
        logic [63:0] data;
        beats = (geometry_samples + 1) / 2 - short_beats;
        if (track < 12 && short_beats == 0) begin
            if (window_rule_active) begin
                lane_tables[cells_queued % LANES].push_back(table_copy);
            end
            cells_queued++;
        end
        queue_beat(cell_header(track, window), beats <= 0 && extra_beats == 0);
        for (int b = 0; b < beats; b++) begin
            data = sample_beat(b);
            if (2 * b + 1 >= geometry_samples) begin
                data[63:32] = random_word();
            end
            queue_beat(data, b == beats - 1 && extra_beats == 0);
        end
        for (int b = 0; b < extra_beats; b++) begin
            queue_beat(b % 2 == 0 ? cell_header(random_range(0, 11), 0) : {random_word(), random_word()},
                       b == extra_beats - 1);
        end
    endfunction

    function automatic void queue_geometry(int adapt, int frames, int step, int first, int samples,
                                           int extra_beats = 0, bit reserved_bits = 1'b0);
        logic [63:0] header;
        header = geometry_header(adapt, frames, step, first, samples);
        if (reserved_bits) begin
            header[59:42] = 18'(random_word());
        end
        queue_beat(header, extra_beats == 0);
        for (int b = 0; b < extra_beats; b++) begin
            queue_beat(cell_header(random_range(0, 11), 0), b == extra_beats - 1);
        end
        if (samples >= 1 && samples <= 1024 && frames >= 1 && frames <= 512) begin
            geometry_samples = samples;
        end
    endfunction

    function automatic void queue_table(int address, logic [27:0] entries[$], bit reserved_bits = 1'b0);
        logic [63:0] data;
        queue_beat(table_header(address), entries.size() == 0);
        for (int e = 0; e < entries.size(); e++) begin
            data = {36'd0, entries[e]};
            if (reserved_bits) begin
                data[63:28] = {random_word(), 4'(random_word())};
            end
            queue_beat(data, e == entries.size() - 1);
            table_copy[(address + e) % 64] = entries[e];
        end
    endfunction

    function automatic void queue_unknown(int packet_type, int beats);
        logic [63:0] data;
        for (int b = 0; b < beats; b++) begin
            data = {random_word(), random_word()};
            if (b == 0) begin
                data[63:60] = 4'(packet_type);
            end else if (b % 2 == 1) begin
                data = cell_header(random_range(0, 11), 0);
            end
            queue_beat(data, b == beats - 1);
        end
    endfunction

    function automatic logic [27:0] table_entry(int shift, int codes[12]);
        logic [27:0] entry;
        entry[27:24] = 4'(shift);
        for (int t = 0; t < 12; t++) begin
            entry[2 * t +: 2] = 2'(codes[t]);
        end
        return entry;
    endfunction

    function automatic void random_table(output logic [27:0] entries[$], input int max_shift);
        int codes[12];
        entries.delete();
        for (int a = 0; a < 64; a++) begin
            for (int t = 0; t < 12; t++) begin
                codes[t] = random_range(0, 3);
            end
            entries.push_back(table_entry(random_range(0, max_shift), codes));
        end
    endfunction

    function automatic void uniform_table(output logic [27:0] entries[$], input int shift, input int code);
        int codes[12];
        entries.delete();
        for (int t = 0; t < 12; t++) begin
            codes[t] = code;
        end
        for (int a = 0; a < 64; a++) begin
            entries.push_back(table_entry(shift, codes));
        end
    endfunction

    // Sequencing
    task automatic wait_core_cycles(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_drained(string stage, int limit_cycles);
        int cycles;
        cycles = 0;
        while (!ingress_idle() || expected_total() > 0 || receive_beats != 0) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit_cycles) begin
                fail($sformatf("%s: not drained after %0d core cycles: %0d beats unsent, %0d packets expected",
                               stage, limit_cycles, send_queue.size() + int'(offer_valid), expected_total()));
                return;
            end
        end
        $display("%s: done at core cycle %0d, %0d packets received", stage, core_cycle, packets_received);
    endtask

    task automatic wait_packets(int count, int limit_cycles);
        longint target;
        target = packets_received + count;
        for (int c = 0; c < limit_cycles && packets_received < target; c++) begin
            @(posedge core_clk);
        end
    endtask

    task automatic wait_ingress_idle(int limit_cycles);
        for (int c = 0; c < limit_cycles && !ingress_idle(); c++) begin
            @(posedge core_clk);
        end
    endtask

    // Resets
    task automatic assert_core_reset(bit during_transfer = 1'b0);
        @(posedge core_clk);
        for (int c = 0; c < 2000 && during_transfer && !(in_valid === 1'b1 && in_ready === 1'b1); c++) begin
            @(posedge core_clk);
        end
        #(real'(random_range(core_period_ps / 8, core_period_ps * 7 / 8)) / 1000.0);
        core_rst_n = 1'b0;
        abandon_ingress();
        collect_expected();
        for (int lane = 0; lane < LANES; lane++) begin
            while (expected_packets[lane].size() > 0) begin
                legacy_packets[lane].push_back(expected_packets[lane].pop_front());
            end
        end
        legacy_active = 1'b1;
        legacy_delivered = 0;
        model.reset();
        geometry_samples = 1024;
        cells_queued = 0;
        $display("core reset asserted at core cycle %0d", core_cycle);
    endtask

    task automatic release_core_reset();
        @(posedge core_clk);
        #(real'(random_range(core_period_ps / 8, core_period_ps * 7 / 8)) / 1000.0);
        core_rst_n = 1'b1;
        $display("core reset released at core cycle %0d", core_cycle);
    endtask

    task automatic assert_fab_reset();
        @(posedge fab_clk);
        #(real'(random_range(FAB_PERIOD_PS / 8, FAB_PERIOD_PS * 7 / 8)) / 1000.0);
        fab_rst_n = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            resync[lane] = 1'b1;
            resync_dropped[lane] = 0;
        end
        partial_dropped = 1'b0;
        $display("fab reset asserted at fab cycle %0d", fab_cycle);
    endtask

    task automatic release_fab_reset();
        @(posedge fab_clk);
        #(real'(random_range(FAB_PERIOD_PS / 8, FAB_PERIOD_PS * 7 / 8)) / 1000.0);
        fab_rst_n = 1'b1;
        $display("fab reset released at fab cycle %0d", fab_cycle);
    endtask

    // Pulse a reset for exactly eight cycles of the slower clock, the shortest that both clocks allow
    function automatic real shortest_reset_ns();
        return real'(8 * (core_period_ps > FAB_PERIOD_PS ? core_period_ps : FAB_PERIOD_PS)) / 1000.0;
    endfunction

    task automatic pulse_core_reset();
        assert_core_reset();
        #(shortest_reset_ns());
        core_rst_n = 1'b1;
        $display("core reset released at core cycle %0d, %0.3f ns after it was asserted", core_cycle, shortest_reset_ns());
    endtask

    task automatic pulse_fab_reset();
        assert_fab_reset();
        #(shortest_reset_ns());
        fab_rst_n = 1'b1;
        $display("fab reset released at fab cycle %0d, %0.3f ns after it was asserted", fab_cycle, shortest_reset_ns());
    endtask

    // Hold each reset for more than eight cycles of both clocks
    // With scan_asserted, scan_mode is high for part of the reset, which bypasses the synchronizers.
    task automatic power_on_reset(bit scan_asserted);
        #0.2;
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        wait_core_cycles(4);
        scan_mode = scan_asserted;
        wait_core_cycles(8);
        scan_mode = 1'b0;
        wait_core_cycles(4);
        release_core_reset();
        release_fab_reset();
        wait_core_cycles(4);
    endtask

    // Tests
    task automatic run_workload();
        logic [27:0] entries[$];
        int first;
        int last;
        real cycles;
        real worst;

        $display("workload: 16 cells of 1024 samples, 32 frames each, out_tready high");
        ready_mode = READY_HIGH;
        gap_percent = 0;
        random_table(entries, 2);
        queue_table(0, entries);
        queue_geometry(1, 32, 16, 8, 1024);
        worst = 0.0;

        // Run the lanes nearly in phase, then half a frame period apart
        for (int phase = 0; phase < 2; phase++) begin
            first = int'(packets_received) + 48;
            for (int c = 0; c < 8; c++) begin
                make_samples(SAMPLES_MIXED, 2000);
                queue_cell(random_range(0, 11), random_range(0, 3));
                if (phase == 1 && c == 0) begin
                    wait_ingress_idle(2000);
                    wait_core_cycles(32);
                end
            end
            wait_drained($sformatf("workload phase %0d", phase), 30000);

            // Measure between packets well inside the phase
            last = int'(packets_received) - 40;
            if (last - first < 100) begin
                fail($sformatf("workload phase %0d delivered too few packets", phase));
            end else begin
                cycles = (packet_times[last] - packet_times[first]) * 1000.0 / real'(core_period_ps);
                cycles = cycles / real'(2 * (last - first));
                $display("workload phase %0d: %0.2f core cycles per distribution over %0d distributions", phase,
                         cycles, 2 * (last - first));
                if (cycles > worst) begin
                    worst = cycles;
                end
            end
        end
        $display("workload: %0d distributions delivered", 2 * packets_received);
        $display("FIGURE core_cycles_per_distribution %0.2f", worst);
    endtask

    task automatic run_backpressure();
        logic [27:0] entries[$];
        int samples;
        int frames;

        $display("backpressure: random out_tready and in_valid gaps, long stalls during loads");
        gap_percent = random_range(10, 50);
        ready_percent = random_range(30, 80);

        // Stream cells with egress blocked so that lanes stall while history fills
        ready_mode = READY_LOW;
        queue_geometry(0, random_range(3, 6), random_range(1, 40), random_range(0, 1023), 128);
        for (int c = 0; c < 6; c++) begin
            make_samples(SAMPLES_MIXED, random_range(500, 30000));
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_core_cycles(1500);
        $display("backpressure: out_tready low for 1500 cycles, %0d beats accepted", beats_accepted);

        // Load a table and adapt while egress is still blocked
        random_table(entries, 4);
        queue_table(0, entries);
        queue_geometry(1, random_range(5, 9), random_range(0, 1023), random_range(0, 1023), random_range(60, 200));
        for (int c = 0; c < 4; c++) begin
            make_samples(SAMPLES_MIXED, random_range(500, 30000));
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_core_cycles(800);
        ready_mode = READY_RANDOM;

        // Switch between random, blocked and open egress
        for (int phase = 0; phase < 10; phase++) begin
            samples = random_range(1, 256);
            frames = random_range(2, 8);
            queue_geometry(random_range(0, 1), frames, random_range(0, 1023), random_range(0, 1023), samples);
            for (int c = 0; c < 2; c++) begin
                make_samples(random_percent(80) ? SAMPLES_MIXED : SAMPLES_FULL_RANDOM, random_range(100, 32767));
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            case (random_range(0, 2))
                0: ready_mode = READY_LOW;
                1: ready_mode = READY_HIGH;
                default: ready_mode = READY_RANDOM;
            endcase
            ready_percent = random_range(10, 90);
            gap_percent = random_range(0, 70);
            wait_core_cycles(random_range(200, 900));
        end
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        wait_drained("backpressure", 40000);

        // Stall egress in fixed patterns of each short length and phase, so that the lanes wait
        // for slots at every point of their output schedule. An odd multiple of four as the step
        // makes bit 3 of n1 alternate from frame to frame.
        ready_mode = READY_PATTERN;
        gap_percent = 0;
        for (int pattern = 0; pattern < 16; pattern++) begin
            ready_high_cycles = 1 + pattern % 4;
            ready_low_cycles = 1 + 2 * (pattern / 4);
            ready_phase = random_range(0, 15);
            $display("backpressure: out_tready pattern of %0d high and %0d low", ready_high_cycles, ready_low_cycles);
            queue_geometry(0, random_range(4, 8), 4 * (2 * random_range(0, 3) + 1), random_range(0, 1023),
                           random_range(32, 160));
            for (int c = 0; c < 2; c++) begin
                make_samples(SAMPLES_MIXED, random_range(500, 30000));
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_drained("backpressure pattern", 20000);
        end
    endtask

    task automatic run_windows();
        logic [27:0] entries[$];
        int amplitude;

        $display("windows: 16, 32 and 64 lags, then the adaptive loop");
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        gap_percent = random_range(0, 20);

        // Fixed windows of each code
        queue_geometry(0, 4, random_range(5, 40), random_range(0, 200), 256);
        for (int code = 0; code < 4; code++) begin
            make_samples(SAMPLES_MIXED, 8000);
            queue_cell(random_range(0, 11), code);
        end
        wait_drained("windows fixed", 20000);

        // Adaptive loop with a loaded table
        random_table(entries, 2);
        queue_table(0, entries);
        queue_geometry(1, 14, random_range(3, 9), random_range(0, 100), 256);
        window_rule_active = 1'b1;
        for (int c = 0; c < 6; c++) begin
            amplitude = random_range(800, 2400);
            make_samples(SAMPLES_MIXED, amplitude);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_drained("windows adaptive", 30000);

        // Use table entries as early as the table allows: cells that adapt from frame 4 follow
        // each table packet at once, and the next table packet waits for them to finish
        $display("windows: table packets between adaptive cells");
        for (int load = 0; load < 4; load++) begin
            random_table(entries, 2);
            if (load % 2 == 1) begin
                while (entries.size() > 16) begin
                    void'(entries.pop_back());
                end
                queue_table(random_range(0, 63), entries);
            end else begin
                queue_table(0, entries);
            end
            queue_geometry(1, 6, random_range(1, 9), random_range(0, 100), random_range(24, 96));
            for (int c = 0; c < 2; c++) begin
                amplitude = random_range(800, 2400);
                make_samples(SAMPLES_MIXED, amplitude);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
        end
        wait_drained("windows table loads", 30000);
        $display("windows: %0d frames scored by the bench, %0d window choices checked", window_rule_scores,
                 window_rule_checks);
        if (window_rule_checks < 20) begin
            fail($sformatf("windows: only %0d window choices could be checked", window_rule_checks));
        end
    endtask

    task automatic run_config();
        logic [27:0] entries[$];
        logic [27:0] patch[$];

        $display("config: configuration mid-traffic, unknown and malformed packets");
        ready_mode = READY_RANDOM;
        ready_percent = 75;
        gap_percent = random_range(0, 30);

        // Change geometry between cells
        queue_geometry(0, 3, random_range(0, 1023), random_range(0, 1023), 100);
        for (int c = 0; c < 2; c++) begin
            make_samples(SAMPLES_MIXED, 16000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        queue_geometry(0, 2, random_range(0, 1023), random_range(0, 1023), 57, 2, 1'b1);
        for (int c = 0; c < 2; c++) begin
            make_samples(SAMPLES_MIXED, 16000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_drained("config geometry", 20000);

        // Load a table, then patch it while cells are in flight
        random_table(entries, 3);
        queue_table(0, entries);
        queue_geometry(1, 10, random_range(1, 60), random_range(0, 1023), 128);
        window_rule_active = 1'b1;
        for (int c = 0; c < 2; c++) begin
            make_samples(SAMPLES_MIXED, 6000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        random_table(patch, 3);
        while (patch.size() > 8) begin
            void'(patch.pop_back());
        end
        queue_table(60, patch, 1'b1);
        patch.delete();
        queue_table(7, patch);
        for (int c = 0; c < 2; c++) begin
            make_samples(SAMPLES_MIXED, 6000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_drained("config table", 30000);
        window_rule_active = 1'b0;
        $display("config: %0d window choices checked across the table patch", window_rule_checks);

        // Discard unknown packets
        queue_geometry(0, 2, random_range(0, 1023), random_range(0, 1023), 64);
        queue_unknown(0, 3);
        queue_unknown(4, 1);
        queue_unknown(15, 5);
        make_samples(SAMPLES_NOISE, 9000);
        queue_cell(random_range(0, 11), random_range(0, 3));
        queue_unknown(7, 2);
        make_samples(SAMPLES_TONE, 9000);
        queue_cell(random_range(0, 11), random_range(0, 3));

        // Drop malformed packets
        make_samples(SAMPLES_MIXED, 9000);
        queue_cell(random_range(0, 11), 1, 5);
        queue_cell(random_range(0, 11), 1, 32);
        queue_cell(12, 2);
        queue_cell(15, 0);
        queue_geometry(0, 3, 5, 5, 0);
        queue_geometry(0, 3, 5, 5, 1025);
        queue_geometry(0, 0, 5, 5, 64);
        queue_geometry(0, 513, 5, 5, 64);
        queue_geometry(1, 1023, 5, 5, 2047);
        make_samples(SAMPLES_MIXED, 9000);
        queue_cell(random_range(0, 11), random_range(0, 3));
        queue_cell(random_range(0, 11), random_range(0, 3), 0, 3);
        queue_cell(13, 1, 0, 1);
        make_samples(SAMPLES_CHIRP, 9000);
        queue_cell(random_range(0, 11), random_range(0, 3));
        wait_drained("config malformed", 30000);
    endtask

    // Samples of the FFT word-length case: K(n, m) of instant n follows the signs of a
    // tone at bin 9 on every lag, with every component at full scale.
    function automatic void word_length_samples(int center);
        real angle;
        int cosine_sign;
        int sine_sign;
        cell_i[center] = 32767;
        cell_q[center] = 0;
        for (int m = 1; m < 32; m++) begin
            angle = 2.0 * 3.14159265358979 * 9.0 * real'(m) / 64.0;
            cosine_sign = $cos(angle) > 1.0e-9 ? 1 : ($cos(angle) < -1.0e-9 ? -1 : 0);
            sine_sign = $sin(angle) > 1.0e-9 ? 1 : ($sin(angle) < -1.0e-9 ? -1 : 0);
            if (center - m >= 0) begin
                cell_i[center - m] = 32767;
                cell_q[center - m] = 0;
            end
            if (center + m < 1024) begin
                if (cosine_sign == 0 || sine_sign == 0) begin
                    cell_i[center + m] = 32767 * cosine_sign;
                    cell_q[center + m] = 32767 * sine_sign;
                end else begin
                    cell_i[center + m] = 23170 * cosine_sign;
                    cell_q[center + m] = 23170 * sine_sign;
                end
            end
        end
    endfunction

    task automatic run_extremes();
        logic [27:0] entries[$];
        longint f512_start;
        int samples;

        $display("extremes: geometry limits, full-scale samples and the FFT word-length case");
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        gap_percent = random_range(0, 20);

        // One sample, odd count, wrap near 1023, single frame, zero and largest step
        queue_geometry(0, 3, 0, 0, 1);
        make_samples(SAMPLES_FULL_RANDOM, 0);
        queue_cell(random_range(0, 11), 2);
        queue_geometry(0, 4, 1, 70, 77);
        make_samples(SAMPLES_MIXED, 30000);
        queue_cell(random_range(0, 11), 1);
        queue_geometry(0, 2, 3, 1020, 1024);
        make_samples(SAMPLES_FULL_RANDOM, 0);
        queue_cell(random_range(0, 11), 2);
        queue_geometry(0, 1, 0, 32, 64);
        make_samples(SAMPLES_MIXED, 30000);
        queue_cell(random_range(0, 11), 3);
        queue_geometry(0, 4, 1023, 5, 300);
        make_samples(SAMPLES_MIXED, 30000);
        queue_cell(random_range(0, 11), 0);
        queue_geometry(0, 3, 2, 1021, 1024);
        make_samples(SAMPLES_TONE, 32767);
        queue_cell(random_range(0, 11), 2);
        wait_drained("extremes geometry", 30000);

        // Full-scale negative samples, unscaled then with the largest scale shift
        uniform_table(entries, 15, 2);
        queue_table(0, entries);
        queue_geometry(1, 6, 1, 20, 64);
        make_samples(SAMPLES_FULL_NEGATIVE, 0);
        queue_cell(random_range(0, 11), 2);
        queue_geometry(0, 2, 0, 0, 1);
        make_samples(SAMPLES_FULL_NEGATIVE, 0);
        queue_cell(random_range(0, 11), 1);
        wait_drained("extremes full scale", 20000);

        // FFT word-length case: frame 4 takes n1 = 800 and frame 5 n2 = 76 at 64 lags
        for (int shift = 1; shift <= 3; shift++) begin
            uniform_table(entries, shift, 2);
            queue_table(0, entries);
            queue_geometry(1, 6, 100, 0, 1024);
            make_samples(SAMPLES_ZERO, 0);
            word_length_samples(800);
            word_length_samples(76);
            queue_cell(random_range(0, 11), 2);
        end
        wait_drained("extremes word length", 30000);

        // Fill the history buffers, then read past the end and the start of shorter cells
        queue_geometry(0, 1, 1, 0, 1024);
        for (int c = 0; c < 8; c++) begin
            make_samples(SAMPLES_FULL_RANDOM, 0);
            queue_cell(random_range(0, 11), 2);
        end
        for (int c = 0; c < 8; c++) begin
            samples = random_range(2, 1000);
            queue_geometry(0, 2, 1, c % 2 == 0 ? samples - 2 : random_range(0, 2), samples);
            make_samples(SAMPLES_FULL_RANDOM, 0);
            queue_cell(random_range(0, 11), random_range(2, 3));
        end
        wait_drained("extremes cell edges", 30000);

        // 512 frames per cell, checked for its first frames only
        queue_geometry(0, 512, 1, 0, 16);
        make_samples(SAMPLES_NOISE, 20000);
        queue_cell(random_range(0, 11), 2);
        f512_start = packets_received;
        wait_packets(24, 8000);
        if (packets_received - f512_start < 24) begin
            fail("extremes: fewer than 24 frames of the 512-frame cell arrived");
        end
        $display("extremes: %0d frames of the 512-frame cell checked", packets_received - f512_start);
        allow_leftover = 1'b1;
    endtask

    task automatic run_core_reset();
        logic [27:0] entries[$];
        int offset;

        $display("core_reset: core reset with lanes stalled and committed frames waiting");
        gap_percent = random_range(0, 20);
        ready_mode = READY_LOW;
        queue_geometry(0, 6, random_range(1, 50), random_range(0, 1023), 128);
        for (int c = 0; c < 8; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_core_cycles(2500);

        // Reset with the next packet already offered, which takes the first cycle after release
        assert_core_reset();
        queue_geometry(0, 3, random_range(1, 50), random_range(0, 1023), 96);
        for (int c = 0; c < 3; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_core_cycles(16);
        release_core_reset();
        wait_core_cycles(300);
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        wait_drained("core_reset stalled", 20000);
        if (legacy_active || legacy_delivered != SLOTS) begin
            fail($sformatf("core_reset: %0d committed frames delivered after the reset, %0d expected", legacy_delivered,
                           SLOTS));
        end

        // Reset during an ingress transfer with frames flowing; the table survives the reset
        $display("core_reset: core reset in mid-traffic");
        random_table(entries, 3);
        queue_table(0, entries);
        queue_geometry(1, 6, random_range(1, 50), random_range(0, 1023), 128);
        for (int c = 0; c < 6; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_core_cycles(random_range(600, 1400));
        assert_core_reset(1'b1);
        wait_core_cycles(random_range(12, 20));
        release_core_reset();
        queue_geometry(1, 6, random_range(1, 50), random_range(0, 1023), 64);
        for (int c = 0; c < 4; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_drained("core_reset mid-traffic", 20000);

        // Reset at random points of the schedule
        for (int round = 0; round < 4; round++) begin
            $display("core_reset: core reset at a random point, round %0d", round);
            ready_mode = READY_RANDOM;
            ready_percent = random_range(30, 100);
            queue_geometry(random_range(0, 1), random_range(2, 6), random_range(0, 1023), random_range(0, 1023),
                           random_range(16, 160));
            for (int c = 0; c < 3; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_core_cycles(random_range(50, 900));
            assert_core_reset(random_percent(50));
            wait_core_cycles(random_range(12, 16));
            release_core_reset();
            queue_geometry(random_range(0, 1), random_range(2, 6), random_range(0, 1023), random_range(0, 1023),
                           random_range(16, 160));
            for (int c = 0; c < 2; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_drained("core_reset random point", 20000);
        end

        // Reset the core with the lanes waiting for egress slots, at each offset of a frame period
        // after egress starts to free them, with the shortest pulse. The first cells after the
        // reset take each initial window code on both lanes.
        for (int round = 0; round < 8; round++) begin
            ready_mode = READY_LOW;
            queue_geometry(0, 6, 4 * (2 * random_range(0, 3) + 1), random_range(0, 1023), 64);
            for (int c = 0; c < 2; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_core_cycles(800);
            ready_mode = READY_HIGH;
            offset = 12 * round + random_range(0, 11);
            $display("core_reset: shortest core reset %0d cycles after egress resumes, round %0d", offset, round);
            wait_core_cycles(offset);
            pulse_core_reset();
            queue_geometry(0, 1 + round % 5, random_range(1, 50), random_range(0, 1023), random_range(16, 160));
            for (int c = 0; c < 2; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), (round + 3 * c) % 4);
            end
            wait_drained("core_reset in the slot wait", 20000);
        end

        // Check that the reset restores the default geometry, 1024 samples and 512 frames without adapt
        $display("core_reset: core reset restores the default geometry");
        queue_geometry(1, 8, random_range(1, 50), random_range(0, 1023), 200);
        for (int c = 0; c < 2; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_packets(random_range(2, 10), 5000);
        assert_core_reset();
        make_samples(SAMPLES_MIXED, 20000);
        queue_cell(random_range(0, 11), random_range(0, 3));
        wait_core_cycles(random_range(12, 20));
        release_core_reset();
        wait_ingress_idle(5000);
        for (int c = 0; c < 5000 && expected_packets[0].size() > 500; c++) begin
            @(posedge core_clk);
        end
        if (expected_packets[0].size() != 500) begin
            fail($sformatf("core_reset: %0d of the first 12 frames of the default cell arrived",
                           512 - expected_packets[0].size()));
        end
        $display("core_reset: %0d frames of the default cell checked", 512 - expected_packets[0].size());
        allow_leftover = 1'b1;
    endtask

    task automatic run_fab_reset();
        $display("fab_reset: fab reset in mid-packet");
        gap_percent = random_range(0, 20);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        queue_geometry(0, 6, random_range(1, 50), random_range(0, 1023), 128);
        for (int c = 0; c < 6; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end

        // Assert the reset while a packet is half transferred
        wait (receive_beats >= 4 && receive_beats <= 10);
        assert_fab_reset();
        ready_mode = READY_HIGH;
        repeat (12) @(posedge fab_clk);
        release_fab_reset();
        for (int c = 0; c < 4; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_drained("fab_reset mid-packet", 20000);

        // Reset with committed frames waiting and lanes stalled
        $display("fab_reset: fab reset with lanes stalled");
        ready_mode = READY_LOW;
        for (int c = 0; c < 6; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_core_cycles(2000);
        assert_fab_reset();
        repeat (random_range(10, 16)) @(posedge fab_clk);
        release_fab_reset();
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        for (int c = 0; c < 4; c++) begin
            make_samples(SAMPLES_MIXED, 20000);
            queue_cell(random_range(0, 11), random_range(0, 3));
        end
        wait_drained("fab_reset stalled", 20000);

        // Reset at random points of the egress traffic
        for (int round = 0; round < 4; round++) begin
            $display("fab_reset: fab reset at a random point, round %0d", round);
            ready_mode = READY_RANDOM;
            ready_percent = random_range(20, 100);
            queue_geometry(0, random_range(2, 6), random_range(0, 1023), random_range(0, 1023), random_range(16, 160));
            for (int c = 0; c < 4; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_core_cycles(random_range(100, 900));
            assert_fab_reset();
            ready_mode = random_percent(50) ? READY_HIGH : READY_LOW;
            repeat (random_range(10, 14)) @(posedge fab_clk);
            release_fab_reset();
            ready_mode = READY_RANDOM;
            for (int c = 0; c < 2; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_drained("fab_reset random point", 20000);
        end

        // Reset egress with the shortest pulse while frames are committed and lanes stalled, with
        // out_tready high, so that a frame would leave as soon as the port allowed it
        for (int round = 0; round < 4; round++) begin
            $display("fab_reset: shortest fab reset with frames committed, round %0d", round);
            ready_mode = READY_LOW;
            queue_geometry(0, random_range(3, 6), random_range(0, 1023), random_range(0, 1023), random_range(16, 160));
            for (int c = 0; c < 4; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_core_cycles(random_range(300, 900));
            ready_mode = READY_HIGH;
            pulse_fab_reset();
            for (int c = 0; c < 2; c++) begin
                make_samples(SAMPLES_MIXED, 20000);
                queue_cell(random_range(0, 11), random_range(0, 3));
            end
            wait_drained("fab_reset shortest pulse", 20000);
        end
    endtask

    function automatic samples_kind_t random_kind();
        case (random_range(0, 9))
            0: return SAMPLES_ZERO;
            1: return SAMPLES_NOISE;
            2: return SAMPLES_TONE;
            3: return SAMPLES_FULL_NEGATIVE;
            4: return SAMPLES_FULL_RANDOM;
            5: return SAMPLES_CHIRP;
            default: return SAMPLES_MIXED;
        endcase
    endfunction

    function automatic int random_samples();
        case (random_range(0, 19))
            0, 1: return random_range(1, 3);
            2: return random_range(1000, 1024);
            3, 4: return random_range(257, 999);
            default: return random_range(4, 256);
        endcase
    endfunction

    task automatic run_random();
        logic [27:0] entries[$];
        int choice;

        $display("random: mixed packets, geometry, table writes and egress stalls");
        gap_percent = random_range(0, 40);
        ready_mode = READY_RANDOM;
        ready_percent = random_range(40, 95);
        random_table(entries, 4);
        queue_table(0, entries);
        queue_geometry(random_range(0, 1), random_range(1, 8), random_range(0, 1023), random_range(0, 1023),
                       random_samples());
        for (int p = 0; p < 56; p++) begin
            choice = random_range(0, 99);
            if (choice < 55) begin
                make_samples(random_kind(), random_range(1, 32767));
                queue_cell(random_range(0, 11), random_range(0, 3));
            end else if (choice < 67) begin
                queue_geometry(random_range(0, 1), random_range(1, 10), random_range(0, 1023),
                               random_range(0, 1023), random_samples(), random_range(0, 1), random_percent(30));
            end else if (choice < 71) begin
                queue_geometry(random_range(0, 1), random_percent(50) ? 0 : random_range(513, 1023),
                               random_range(0, 1023), random_range(0, 1023),
                               random_percent(50) ? 0 : random_range(1025, 2047));
            end else if (choice < 77) begin
                random_table(entries, 4);
                while (entries.size() > random_range(0, 10)) begin
                    void'(entries.pop_back());
                end
                queue_table(random_range(0, 63), entries, random_percent(30));
            end else if (choice < 82) begin
                queue_unknown(random_percent(30) ? 0 : random_range(4, 15), random_range(1, 4));
            end else if (choice < 90) begin
                make_samples(SAMPLES_NOISE, 30000);
                if (random_percent(50)) begin
                    queue_cell(random_range(12, 15), random_range(0, 3), 0, random_range(0, 2));
                end else begin
                    queue_cell(random_range(0, 11), random_range(0, 3), random_range(1, (geometry_samples + 1) / 2 + 1));
                end
            end else begin
                make_samples(random_kind(), random_range(1, 32767));
                queue_cell(random_range(0, 11), random_range(0, 3), 0, random_range(1, 3));
            end

            // Vary the traffic while packets are in flight
            if (p % 8 == 7) begin
                case (random_range(0, 3))
                    0: ready_mode = READY_LOW;
                    1: ready_mode = READY_HIGH;
                    default: ready_mode = READY_RANDOM;
                endcase
                ready_percent = random_range(10, 95);
                gap_percent = random_range(0, 60);
                wait_core_cycles(random_range(100, 1500));
            end
        end
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        wait_drained("random", 60000);
    endtask

    // Watchdog
    int watchdog_us;

    initial begin
        wait (clocks_running);
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    // Main sequence
    initial begin
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        in_valid = 1'b0;
        in_data = '0;
        in_last = 1'b0;
        out_tready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        error_count = 0;
        core_cycle = 0;
        fab_cycle = 0;
        offer_valid = 1'b0;
        offer_taken = 1'b0;
        gap_percent = 0;
        beats_accepted = 0;
        ready_mode = READY_HIGH;
        ready_percent = 100;
        ready_high_cycles = 1;
        ready_low_cycles = 1;
        ready_phase = 0;
        receive_beats = 0;
        partial_dropped = 1'b0;
        packets_received = 0;
        legacy_active = 1'b0;
        legacy_delivered = 0;
        window_rule_active = 1'b0;
        window_rule_checks = 0;
        window_rule_scores = 0;
        allow_leftover = 1'b0;
        geometry_samples = 1024;
        cells_queued = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            resync[lane] = 1'b0;
            resync_dropped[lane] = 0;
            lane_cell[lane] = -1;
        end
        for (int a = 0; a < 64; a++) begin
            table_copy[a] = '0;
        end

        // Read the run settings
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 0.909;
        end
        core_period_ps = int'(core_period * 1000.0);
        random_seed(seed);
        watchdog_us = test_name == "random" ? 150 : 80;
        expected_packets = new[LANES];
        legacy_packets = new[LANES];
        lane_tables = new[LANES];
        model = new(LANES);
        $display("test %s, seed %0d, core_clk %0d ps, fab_clk %0d ps", test_name, seed, core_period_ps,
                 FAB_PERIOD_PS);
        clocks_running = 1'b1;

        power_on_reset(test_name == "core_reset");
        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "windows":      run_windows();
            "config":       run_config();
            "extremes":     run_extremes();
            "core_reset":   run_core_reset();
            "fab_reset":    run_fab_reset();
            "random":       run_random();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        // Close the run
        wait_core_cycles(20);
        if (!allow_leftover && expected_total() > 0) begin
            fail($sformatf("%0d expected packets never arrived", expected_total()));
        end
        if (stream_violations > 0) begin
            fail($sformatf("%0d AXI4-Stream protocol violations", stream_violations));
        end
        $display("%0d core and %0d fab reset releases checked", core_releases_checked, fab_releases_checked);
        $display("%0d beats accepted, %0d packets received, %0d errors", beats_accepted, packets_received,
                 error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
