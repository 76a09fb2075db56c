diff -ruN a/tb/rid_bench_pkg.sv b/tb/rid_bench_pkg.sv
--- a/tb/rid_bench_pkg.sv
+++ b/tb/rid_bench_pkg.sv
@@ -161,6 +161,8 @@
     endfunction
 
     // Check that a block exponent is the smallest that fits
+    // Rounding can lift the widest negative bin of the smallest exponent from just below -16384
+    // to -16384, so that bin counts as wide too.
     function automatic bit exponent_fits(packet_t packet, int distribution, int exponent);
         bit wide;
         int bin;
@@ -170,7 +172,7 @@
         wide = 1'b0;
         for (int k = 0; k < 64; k++) begin
             bin = packet_bin(packet, distribution, k);
-            if (bin > 16383 || bin < -16384) begin
+            if (bin > 16383 || bin < -16383) begin
                 wide = 1'b1;
             end
         end
diff -ruN a/tb/rid_imager_tb.sv b/tb/rid_imager_tb.sv
--- a/tb/rid_imager_tb.sv
+++ b/tb/rid_imager_tb.sv
@@ -1487,6 +1487,391 @@
         wait_drained("random", 60000);
     endtask
 
+    // Rounding cases
+    // A case is frame 4 of a cell of 64 samples, with a uniform table that gives the frame its
+    // scale shift and window code. The frame's n1 is the middle sample. Its n2 is the next sample,
+    // or one 512 samples away and outside the cell, which leaves the n1 kernel alone in the frame.
+    localparam int CASE_SAMPLES = 64;
+    localparam int CASE_CENTER = 31;
+    localparam int CASE_CANDIDATES = 4000;
+    localparam int CASE_ATTEMPTS = 8;
+
+    localparam int CASE_POSITIVE_TIE = 0;
+    localparam int CASE_NEGATIVE_TIE = 1;
+    localparam int CASE_SATURATION = 2;
+    localparam int CASE_UNSCALED = 3;
+
+    typedef struct {
+        string stimulus;
+        int    step;
+        int    code;
+        int    shift;
+        int    distribution;
+        int    bin;
+        int    value;
+        int    output_bin;
+        int    sample_i[CASE_SAMPLES];
+        int    sample_q[CASE_SAMPLES];
+    } rounding_case_t;
+
+    rounding_case_t rounding_cases[4][8];
+    bit             case_found[4][8];
+    int             model_mismatches;
+    string          model_mismatch;
+
+    function automatic string case_name(int kind);
+        case (kind)
+            CASE_POSITIVE_TIE: return "positive tie";
+            CASE_NEGATIVE_TIE: return "negative tie";
+            CASE_SATURATION:   return "saturation";
+            default:           return "unshifted bin";
+        endcase
+    endfunction
+
+    // Saturation needs a value of at least 32767 x 2^e + 2^(e-1), which is out of reach at e = 7:
+    // every FFT output stays within the square root of two times the largest input, 2^21.
+    function automatic bit case_wanted(int kind, int exponent);
+        case (kind)
+            CASE_POSITIVE_TIE, CASE_NEGATIVE_TIE: return exponent >= 1;
+            CASE_SATURATION:                      return exponent >= 1 && exponent <= 6;
+            CASE_UNSCALED:                        return exponent == 0;
+            default:                              return 1'b0;
+        endcase
+    endfunction
+
+    function automatic bit case_shows(int kind, int exponent, int value);
+        bit tie;
+        tie = exponent >= 1 && (value & ((1 << exponent) - 1)) == (1 << (exponent - 1));
+        case (kind)
+            CASE_POSITIVE_TIE: return tie && value > 0 && (value >>> exponent) != 32767;
+            CASE_NEGATIVE_TIE: return tie && value < 0;
+            CASE_SATURATION:   return exponent >= 1 && (value >>> exponent) == 32767 && value[exponent - 1];
+            CASE_UNSCALED:     return exponent == 0 && (value > 16383 || value < -16384);
+            default:           return 1'b0;
+        endcase
+    endfunction
+
+    function automatic int cases_missing();
+        int missing;
+        missing = 0;
+        for (int kind = 0; kind < 4; kind++) begin
+            for (int e = 0; e < 8; e++) begin
+                if (case_wanted(kind, e) && !case_found[kind][e]) begin
+                    missing++;
+                end
+            end
+        end
+        return missing;
+    endfunction
+
+    // Round a value by the rule, apart from the model
+    function automatic int rounded_bin(int value, int exponent);
+        int bin;
+        if (exponent == 0) begin
+            return value;
+        end
+        bin = (value >>> exponent) + int'(value[exponent - 1]);
+        return bin > 32767 ? 32767 : bin;
+    endfunction
+
+    // Model the case frame of the cell in cell_i and cell_q
+    function automatic void case_frame(input int step, input int code, input int shift,
+                                       output int fft_re[64], output int fft_im[64]);
+        int feed_re[64];
+        int feed_im[64];
+        rid_model_pkg::fft_input(cell_i, cell_q, CASE_SAMPLES, CASE_CENTER, (CASE_CENTER + step) % 1024, code,
+                                 shift, feed_re, feed_im);
+        rid_model_pkg::fft64(feed_re, feed_im, fft_re, fft_im);
+    endfunction
+
+    // Check one distribution's bins against the rule and keep every case that it shows first
+    function automatic void note_cases(string stimulus, int step, int code, int shift, int distribution,
+                                       int value[64], int exponent, int outputs[64]);
+        int position;
+        for (int k = 0; k < 64; k++) begin
+            position = (k + 32) % 64;
+            if (outputs[position] != rounded_bin(value[k], exponent)) begin
+                if (model_mismatches == 0) begin
+                    model_mismatch = $sformatf("model gives %0d for value %0d at e %0d, the rule %0d (%s)",
+                                               outputs[position], value[k], exponent, rounded_bin(value[k], exponent),
+                                               stimulus);
+                end
+                model_mismatches++;
+            end
+            for (int kind = 0; kind < 4; kind++) begin
+                if (case_wanted(kind, exponent) && !case_found[kind][exponent]
+                    && case_shows(kind, exponent, value[k])) begin
+                    case_found[kind][exponent] = 1'b1;
+                    rounding_cases[kind][exponent].stimulus = stimulus;
+                    rounding_cases[kind][exponent].step = step;
+                    rounding_cases[kind][exponent].code = code;
+                    rounding_cases[kind][exponent].shift = shift;
+                    rounding_cases[kind][exponent].distribution = distribution;
+                    rounding_cases[kind][exponent].bin = position - 32;
+                    rounding_cases[kind][exponent].value = value[k];
+                    rounding_cases[kind][exponent].output_bin = outputs[position];
+                    for (int n = 0; n < CASE_SAMPLES; n++) begin
+                        rounding_cases[kind][exponent].sample_i[n] = cell_i[n];
+                        rounding_cases[kind][exponent].sample_q[n] = cell_q[n];
+                    end
+                end
+            end
+        end
+    endfunction
+
+    function automatic void note_frame(string stimulus, int step, int code, int shift);
+        int fft_re[64];
+        int fft_im[64];
+        int exponent1;
+        int exponent2;
+        int score;
+        int bins1[64];
+        int bins2[64];
+        case_frame(step, code, shift, fft_re, fft_im);
+        rid_model_pkg::distribution(fft_re, fft_im, exponent1, exponent2, score, bins1, bins2);
+        note_cases(stimulus, step, code, shift, 1, fft_re, exponent1, bins1);
+        note_cases(stimulus, step, code, shift, 2, fft_im, exponent2, bins2);
+    endfunction
+
+    function automatic void clear_cell();
+        for (int n = 0; n < 1024; n++) begin
+            cell_i[n] = 0;
+            cell_q[n] = 0;
+        end
+    endfunction
+
+    // Signs of the cosine and sine of 2 pi angle / 64
+    function automatic int cosine_sign(int angle);
+        angle = angle % 64;
+        if (angle == 16 || angle == 48) begin
+            return 0;
+        end
+        return (angle < 16 || angle > 48) ? 1 : -1;
+    endfunction
+
+    function automatic int sine_sign(int angle);
+        angle = angle % 64;
+        if (angle == 0 || angle == 32) begin
+            return 0;
+        end
+        return angle < 32 ? 1 : -1;
+    endfunction
+
+    // Fill the cell so that the n1 kernel follows the signs of a tone at one bin
+    // Lags up to reach / 32768 get full scale, the next lag reach mod 32768, and lag 0 the power
+    // of the middle sample, so the tone's bin grows with reach and with the middle sample.
+    function automatic void aligned_samples(int bin, int reach, int center, int sign);
+        int amplitude;
+        clear_cell();
+        cell_i[CASE_CENTER] = center;
+        for (int m = 1; m < 32; m++) begin
+            amplitude = 0;
+            if (m <= reach / 32768) begin
+                amplitude = 32767;
+            end else if (m == reach / 32768 + 1) begin
+                amplitude = reach % 32768;
+            end
+            cell_i[CASE_CENTER - m] = sign * 32767;
+            cell_i[CASE_CENTER + m] = amplitude * cosine_sign(bin * m);
+            cell_q[CASE_CENTER + m] = amplitude * sine_sign(bin * m);
+        end
+    endfunction
+
+    function automatic int aligned_largest(int bin, int reach, int center);
+        int fft_re[64];
+        int fft_im[64];
+        int largest;
+        aligned_samples(bin, reach, center, 1);
+        case_frame(512, 2, 1, fft_re, fft_im);
+        largest = fft_re[0];
+        for (int k = 1; k < 64; k++) begin
+            if (fft_re[k] > largest) begin
+                largest = fft_re[k];
+            end
+        end
+        return largest;
+    endfunction
+
+    // Bring the largest n1 bin into the top 2^(e-1) values below 2^(15+e)
+    // The first bisection sets the reach to just under 1024 below the range, and the second
+    // sets the middle sample, whose power moves every bin by less than one step at a time.
+    function automatic void search_saturation(int exponent);
+        int low;
+        int bin;
+        int lower;
+        int upper;
+        int middle;
+        int reach;
+        low = (1 << (15 + exponent)) - (1 << (exponent - 1));
+        for (int attempt = 0; attempt < CASE_ATTEMPTS && !case_found[CASE_SATURATION][exponent]; attempt++) begin
+            bin = 16 * random_range(0, 3) + random_range(1, 15);
+            lower = 0;
+            upper = 31 * 32768 - 1;
+            while (lower < upper) begin
+                middle = (lower + upper + 1) / 2;
+                if (aligned_largest(bin, middle, 0) < low - 1024) begin
+                    lower = middle;
+                end else begin
+                    upper = middle - 1;
+                end
+            end
+            reach = lower;
+            lower = 0;
+            upper = 32767;
+            while (lower < upper) begin
+                middle = (lower + upper) / 2;
+                if (aligned_largest(bin, reach, middle) >= low) begin
+                    upper = middle;
+                end else begin
+                    lower = middle + 1;
+                end
+            end
+            aligned_samples(bin, reach, lower, 1);
+            note_frame($sformatf("tone at bin %0d, reach %0d, middle sample %0d", bin, reach, lower), 512, 2, 1);
+        end
+    endfunction
+
+    // Draw random cells until every tie case has shown up
+    function automatic int search_candidates();
+        int candidates;
+        int amplitude;
+        int step;
+        int code;
+        int shift;
+        int real_part;
+        int imaginary_part;
+        int bin;
+        int reach;
+        int center;
+        int sign;
+        string stimulus;
+        for (candidates = 0; candidates < CASE_CANDIDATES && cases_missing() > 0; candidates++) begin
+            clear_cell();
+            amplitude = 1 << random_range(0, 15);
+            amplitude = random_range(amplitude / 2, amplitude - 1);
+            real_part = random_range(-amplitude, amplitude);
+            imaginary_part = random_range(-amplitude, amplitude);
+            step = random_percent(50) ? 1 : 512;
+            code = random_range(0, 3);
+            shift = random_range(0, 12);
+            case (random_range(0, 3))
+                0: begin
+                    stimulus = $sformatf("noise of amplitude %0d", amplitude);
+                    for (int n = 0; n < CASE_SAMPLES; n++) begin
+                        cell_i[n] = random_range(-amplitude, amplitude);
+                        cell_q[n] = random_range(-amplitude, amplitude);
+                    end
+                end
+                1: begin
+                    stimulus = $sformatf("constant (%0d, %0d)", real_part, imaginary_part);
+                    for (int n = 0; n < CASE_SAMPLES; n++) begin
+                        cell_i[n] = real_part;
+                        cell_q[n] = imaginary_part;
+                    end
+                end
+                2: begin
+                    stimulus = $sformatf("(%0d, %0d) after the middle and its negative before", real_part,
+                                         imaginary_part);
+                    for (int m = 1; m < 32; m++) begin
+                        cell_i[CASE_CENTER + m] = real_part;
+                        cell_q[CASE_CENTER + m] = imaginary_part;
+                        cell_i[CASE_CENTER - m] = -real_part;
+                        cell_q[CASE_CENTER - m] = -imaginary_part;
+                    end
+                end
+                default: begin
+                    bin = random_range(0, 63);
+                    reach = random_range(0, 31 * 32768 - 1);
+                    center = random_range(0, 32767);
+                    sign = random_percent(50) ? 1 : -1;
+                    shift = random_range(0, 4);
+                    stimulus = $sformatf("tone at bin %0d, reach %0d, middle sample %0d, sign %0d", bin, reach, center,
+                                         sign);
+                    aligned_samples(bin, reach, center, sign);
+                end
+            endcase
+            note_frame(stimulus, step, code, shift);
+        end
+        return candidates;
+    endfunction
+
+    task automatic run_rounding();
+        logic [27:0] entries[$];
+        int candidates;
+        int last_shift;
+        int last_code;
+        rounding_case_t item;
+
+        // Find the cases with the model
+        $display("rounding: searching the model for ties, saturation and unshifted bins");
+        model_mismatches = 0;
+        for (int kind = 0; kind < 4; kind++) begin
+            for (int e = 0; e < 8; e++) begin
+                case_found[kind][e] = 1'b0;
+            end
+        end
+        for (int e = 1; e < 8; e++) begin
+            if (case_wanted(CASE_SATURATION, e)) begin
+                search_saturation(e);
+            end
+        end
+        candidates = search_candidates();
+        $display("rounding: %0d random candidates drawn", candidates);
+        if (model_mismatches > 0) begin
+            fail($sformatf("rounding: %0d model bins break the rounding rule, first: %s", model_mismatches,
+                           model_mismatch));
+        end
+
+        // Report the cases
+        for (int e = 0; e < 8; e++) begin
+            for (int kind = 0; kind < 4; kind++) begin
+                if (!case_wanted(kind, e)) begin
+                    continue;
+                end
+                if (!case_found[kind][e]) begin
+                    fail($sformatf("rounding: no %s at e %0d within %0d candidates", case_name(kind), e,
+                                   CASE_CANDIDATES));
+                    continue;
+                end
+                item = rounding_cases[kind][e];
+                $display("rounding: e %0d %s: value %0d, bin %0d of n%0d, output %0d (%s, shift %0d, code %0d)", e,
+                         case_name(kind), item.value, item.bin, item.distribution, item.output_bin, item.stimulus,
+                         item.shift, item.code);
+            end
+        end
+        $display("rounding: saturation at e 7 needs a value of at least %0d, above the reach of the FFT",
+                 32767 * 128 + 64);
+
+        // Send each case as frame 4 of its own cell
+        ready_mode = READY_RANDOM;
+        ready_percent = 80;
+        gap_percent = random_range(0, 20);
+        last_shift = -1;
+        last_code = -1;
+        for (int e = 0; e < 8; e++) begin
+            for (int kind = 0; kind < 4; kind++) begin
+                if (!case_found[kind][e]) begin
+                    continue;
+                end
+                item = rounding_cases[kind][e];
+                if (item.shift != last_shift || item.code != last_code) begin
+                    uniform_table(entries, item.shift, item.code);
+                    queue_table(0, entries);
+                    last_shift = item.shift;
+                    last_code = item.code;
+                end
+                queue_geometry(1, 5, item.step, (CASE_CENTER - 8 * item.step) & 1023, CASE_SAMPLES);
+                clear_cell();
+                for (int n = 0; n < CASE_SAMPLES; n++) begin
+                    cell_i[n] = item.sample_i[n];
+                    cell_q[n] = item.sample_q[n];
+                end
+                queue_cell(random_range(0, 11), item.code);
+            end
+        end
+        wait_drained("rounding", 40000);
+    endtask
+
     // Watchdog
     int watchdog_us;
 
@@ -1568,10 +1953,14 @@
             "backpressure": run_backpressure();
             "windows":      run_windows();
             "config":       run_config();
-            "extremes":     run_extremes();
+            "extremes": begin
+                run_rounding();
+                run_extremes();
+            end
             "core_reset":   run_core_reset();
             "fab_reset":    run_fab_reset();
             "random":       run_random();
+            "rounding":     run_rounding();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
