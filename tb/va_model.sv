// ============================================================================
// va_model.sv : untimed reference model of the volume assembler
// ============================================================================
package va_model_pkg;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [15:0] IDLE_CODE     = 16'h50BC;
    localparam logic [7:0]  MARKER_CODE   = 8'hF7;
    localparam int          LANES         = 4;
    localparam int          LINE_WORDS    = 192;
    localparam int          LANE_COLUMNS  = 256;
    localparam int          GROUPS        = 64;
    localparam int          RING_SLOTS    = 8;
    localparam int          MAX_RUNS      = 64;
    localparam int          LABELS        = 256;
    localparam int          PARTIAL_LINES = 7;
    localparam int          MIN_IDLES     = 4;

    localparam longint COUNT_MAX    = 64'd65535;
    localparam longint SUM_MAX      = (64'd1 << 28) - 1;
    localparam longint MOMENT_X_MAX = (64'd1 << 26) - 1;
    localparam longint MOMENT_P_MAX = (64'd1 << 20) - 1;

    typedef bit [15:0] word_t;
    typedef bit [11:0] pixel_t;

    // ------------------------------------------------------------------------
    // Cell record
    // ------------------------------------------------------------------------
    typedef struct {
        bit [15:0] count;
        bit [27:0] sum;
        bit [9:0]  x_min;
        bit [9:0]  x_max;
        bit [7:0]  plane_first;
        bit [7:0]  plane_last;
        bit [25:0] moment_x;
        bit [19:0] moment_p;
        bit        overflow;
        bit        lossy;
    } record_t;

    function automatic bit [127:0] pack_record(record_t r);
        bit [127:0] b;
        b[15:0]    = r.count;
        b[43:16]   = r.sum;
        b[53:44]   = r.x_min;
        b[63:54]   = r.x_max;
        b[71:64]   = r.plane_first;
        b[79:72]   = r.plane_last;
        b[105:80]  = r.moment_x;
        b[125:106] = r.moment_p;
        b[126]     = r.overflow;
        b[127]     = r.lossy;
        return b;
    endfunction

    function automatic record_t unpack_record(bit [127:0] b);
        record_t r;
        r.count       = b[15:0];
        r.sum         = b[43:16];
        r.x_min       = b[53:44];
        r.x_max       = b[63:54];
        r.plane_first = b[71:64];
        r.plane_last  = b[79:72];
        r.moment_x    = b[105:80];
        r.moment_p    = b[125:106];
        r.overflow    = b[126];
        r.lossy       = b[127];
        return r;
    endfunction

    function automatic string record_text(record_t r);
        return $sformatf("count=%0d sum=%0d x=%0d..%0d planes=%0d..%0d mx=%0d mp=%0d ovf=%0b lossy=%0b",
                         r.count, r.sum, r.x_min, r.x_max, r.plane_first, r.plane_last,
                         r.moment_x, r.moment_p, r.overflow, r.lossy);
    endfunction

    // equal in every field except the two plane numbers
    function automatic bit same_shape(record_t a, record_t b);
        return a.count == b.count && a.sum == b.sum && a.x_min == b.x_min && a.x_max == b.x_max &&
               a.moment_x == b.moment_x && a.moment_p == b.moment_p &&
               a.overflow == b.overflow && a.lossy == b.lossy &&
               8'(a.plane_last - a.plane_first) == 8'(b.plane_last - b.plane_first);
    endfunction

    // ------------------------------------------------------------------------
    // Pixel packing and correction
    // ------------------------------------------------------------------------
    function automatic void unpack_words(input word_t words[LINE_WORDS], output pixel_t pixels[LANE_COLUMNS]);
        for (int t = 0; t < LINE_WORDS / 3; t++) begin
            bit [47:0] bits;
            bits = {words[3*t+2], words[3*t+1], words[3*t]};
            for (int j = 0; j < 4; j++)
                pixels[4*t+j] = bits[12*j +: 12];
        end
    endfunction

    function automatic void pack_pixels(input pixel_t pixels[LANE_COLUMNS], output word_t words[LINE_WORDS]);
        for (int t = 0; t < LINE_WORDS / 3; t++) begin
            bit [47:0] bits;
            for (int j = 0; j < 4; j++)
                bits[12*j +: 12] = pixels[4*t+j];
            words[3*t]   = bits[15:0];
            words[3*t+1] = bits[31:16];
            words[3*t+2] = bits[47:32];
        end
    endfunction

    // entry[11:0] offset, entry[27:12] gain in Q4.12
    function automatic pixel_t correct_pixel(pixel_t pixel, bit [31:0] entry);
        longint difference;
        longint scaled;
        difference = longint'(pixel) - longint'(entry[11:0]);
        scaled     = (difference * longint'(entry[27:12]) + 2048) >>> 12;
        if (scaled < 0)
            return 12'd0;
        if (scaled > 4095)
            return 12'd4095;
        return pixel_t'(scaled);
    endfunction

    // ------------------------------------------------------------------------
    // Lane framing on the write side of the elastic buffer
    // ------------------------------------------------------------------------
    typedef struct {
        bit [7:0] tag;
        word_t    words[LINE_WORDS];
        realtime  marker_time;
        int       id;
        bit       complete;
    } lane_line_t;

    typedef enum {HUNT, LINE, GAP} frame_state_t;

    class lane_framer;
        frame_state_t state;
        int           idle_count;
        int           word_count;
        bit           locked;
        bit           line_written;
        int           framing_errors;
        int           next_id;
        bit           marker_event;
        bit           complete_event;
        lane_line_t   current;
        lane_line_t   lines[$];

        function new();
            hunt();
            framing_errors = 0;
        endfunction

        function void hunt();
            current.id = -1;
            state      = HUNT;
            idle_count = 0;
            word_count = 0;
            locked     = 0;
            lines.delete();
        endfunction

        local function bit is_marker(word_t w);
            return w[15:8] == MARKER_CODE;
        endfunction

        local function void open_line(word_t w, realtime t, bit write);
            state                = LINE;
            word_count           = 0;
            line_written         = write;
            current.tag          = w[7:0];
            current.marker_time  = t;
            current.complete     = 0;
            current.id           = next_id;
            next_id++;
            // a written line is queued at its marker, its words follow
            if (write) begin
                lines.push_back(current);
                marker_event = 1;
            end
        endfunction

        local function void examine_hunt(word_t w, realtime t);
            if (w == IDLE_CODE) begin
                if (idle_count < MIN_IDLES)
                    idle_count++;
            end else if (is_marker(w) && idle_count >= MIN_IDLES) begin
                locked = 0;
                open_line(w, t, 0);
            end else begin
                idle_count = 0;
            end
        endfunction

        function void push(word_t w, realtime t);
            marker_event   = 0;
            complete_event = 0;
            case (state)
                HUNT: examine_hunt(w, t);
                LINE: begin
                    current.words[word_count] = w;
                    word_count++;
                    if (word_count == LINE_WORDS) begin
                        current.complete = 1;
                        if (line_written)
                            complete_event = 1;
                        state      = GAP;
                        idle_count = 0;
                    end
                end
                GAP: begin
                    if (w == IDLE_CODE) begin
                        if (idle_count < MIN_IDLES)
                            idle_count++;
                    end else if (is_marker(w) && idle_count >= MIN_IDLES) begin
                        // the line after a probation line is the first written
                        locked = 1;
                        open_line(w, t, 1);
                    end else begin
                        framing_errors++;
                        locked     = 0;
                        state      = HUNT;
                        idle_count = 0;
                        examine_hunt(w, t);
                    end
                end
            endcase
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Features of one label
    // ------------------------------------------------------------------------
    typedef struct {
        longint count;
        longint sum;
        int     x_min;
        int     x_max;
        int     plane_first;
        int     plane_last;
        longint moment_x;
        longint moment_p;
        bit     overflow;
        bit     lossy;
        int     epoch;
    } feature_t;

    function automatic longint saturate(longint value, longint limit, ref bit overflow);
        if (value > limit) begin
            overflow = 1;
            return limit;
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Expected record with the plane at whose end it closed
    // ------------------------------------------------------------------------
    typedef struct {
        record_t rec;
        int      close_plane;
        int      close_epoch;
        int      epoch;
        bit      optional;
        bit      matched;
        bit      long_span;
    } expected_t;

    typedef struct {
        int start;
        int stop;
        int sum;
    } run_t;

    typedef struct {
        int start;
        int stop;
        int label;
    } list_entry_t;

    // ------------------------------------------------------------------------
    // Whole block
    // ------------------------------------------------------------------------
    class va_model;

        // configuration mirror
        bit         lane_enabled [LANES];
        bit [11:0]  threshold    [LANES];
        bit [2:0]   shear        [LANES][GROUPS];
        bit [31:0]  table_entry  [LANES][LANE_COLUMNS];

        // framing and alignment
        lane_framer framer       [LANES];
        int         pending_id   [LANES];
        int         pending_line [LANES];
        int         line_index;
        int         lines_since_event [LANES];
        pixel_t     ring         [LANES][RING_SLOTS][LANE_COLUMNS];

        // labeling state
        int          parent      [LABELS];
        bit          allocated   [LABELS];
        bit          is_root     [LABELS];
        bit          got_run     [LABELS];
        bit          won_union   [LABELS];
        feature_t    feature     [LABELS];
        list_entry_t previous_list [LANES][$];
        list_entry_t current_list  [LANES][$];
        int          seam_west   [LANES];
        int          seam_east   [LANES];
        bit          plane_lossy;

        // outputs
        expected_t  expected[$];
        int         epoch;
        int         trace;

        // counters of the specification's section on errors
        int run_drop_count  [LANES];
        int row_truncations [LANES];
        int lines_started   [LANES];
        int label_drop_count;
        int tag_mismatch_count;
        int planes_started;
        int closes;

        function new();
            for (int k = 0; k < LANES; k++) begin
                framer[k]       = new();
                pending_id[k]   = -1;
                lane_enabled[k] = 0;
                threshold[k]    = 0;
                for (int g = 0; g < GROUPS; g++)
                    shear[k][g] = 0;
                for (int c = 0; c < LANE_COLUMNS; c++)
                    table_entry[k][c] = 32'h0000_1000 << 12;
            end
            epoch = 0;
            trace = 0;
            reset_core();
        endfunction

        // --------------------------------------------------------------------
        // Events
        // --------------------------------------------------------------------

        // core reset: registers, alignment and labels
        function void reset_core();
            for (int k = 0; k < LANES; k++) begin
                lane_enabled[k]      = 0;
                threshold[k]         = 0;
                for (int g = 0; g < GROUPS; g++)
                    shear[k][g] = 0;
                framer[k].hunt();
                pending_id[k]        = -1;
                lines_since_event[k] = 0;
                run_drop_count[k]    = 0;
                row_truncations[k]   = 0;
                lines_started[k]     = 0;
                framer[k].framing_errors = 0;
                previous_list[k].delete();
                current_list[k].delete();
            end
            for (int l = 0; l < LABELS; l++) begin
                parent[l]    = l;
                allocated[l] = 0;
                is_root[l]   = 1;
                got_run[l]   = 0;
                won_union[l] = 0;
            end
            line_index         = 0;
            label_drop_count   = 0;
            tag_mismatch_count = 0;
            planes_started     = 0;
            closes             = 0;
            new_epoch();
        endfunction

        function void new_epoch();
            epoch++;
        endfunction

        // flush of every lane and plane numbering from zero
        function void realign();
            for (int k = 0; k < LANES; k++) begin
                framer[k].lines.delete();
                lines_since_event[k] = 0;
            end
            line_index = 0;
            new_epoch();
        endfunction

        function void reset_lane(int k);
            framer[k].hunt();
            pending_id[k] = -1;
            realign();
        endfunction

        function void set_enable(int k, bit enable);
            if (lane_enabled[k] != enable) begin
                lane_enabled[k] = enable;
                if (!enable) begin
                    framer[k].hunt();
                    pending_id[k] = -1;
                end
                realign();
            end
        endfunction

        // SHEARn[4j+2:4j] is the shear of group 8n+j, 7 is taken as 6
        function void write_shear(int k, int n, bit [31:0] value);
            for (int j = 0; j < 8; j++) begin
                bit [2:0] s;
                s = value[4*j +: 3];
                shear[k][8*n+j] = (s == 7) ? 3'd6 : s;
            end
            lines_since_event[k] = 0;
        endfunction

        // --------------------------------------------------------------------
        // Lane words and alignment
        // --------------------------------------------------------------------
        function void push_word(int k, word_t w, realtime t);
            if (!lane_enabled[k])
                return;
            framer[k].push(w, t);
            if (framer[k].complete_event)
                line_complete(k, framer[k].current);
            if (framer[k].marker_event)
                try_start();
        endfunction

        // the words of a started line go into the ring; a queued line keeps them until it starts
        local function void line_complete(int k, lane_line_t line);
            if (pending_id[k] == line.id) begin
                write_line(k, pending_line[k], line.words);
                pending_id[k] = -1;
                return;
            end
            foreach (framer[k].lines[i])
                if (framer[k].lines[i].id == line.id) begin
                    framer[k].lines[i].words    = line.words;
                    framer[k].lines[i].complete = 1;
                end
        endfunction

        local function void write_line(int k, int line_number, word_t words [LINE_WORDS]);
            pixel_t pixels [LANE_COLUMNS];
            unpack_words(words, pixels);
            for (int c = 0; c < LANE_COLUMNS; c++) begin
                int slot;
                slot = (line_number + shear[k][c / 4]) % RING_SLOTS;
                ring[k][slot][c] = correct_pixel(pixels[c], table_entry[k][c]);
            end
        endfunction

        local function void try_start();
            forever begin
                bit      any;
                bit      ready;
                bit      equal;
                bit [7:0] tag;
                realtime newest;
                any   = 0;
                ready = 1;
                equal = 1;
                newest = 0;
                for (int k = 0; k < LANES; k++) begin
                    if (!lane_enabled[k])
                        continue;
                    if (framer[k].lines.size() == 0) begin
                        ready = 0;
                        continue;
                    end
                    if (any && framer[k].lines[0].tag != tag)
                        equal = 0;
                    if (framer[k].lines[0].marker_time > newest)
                        newest = framer[k].lines[0].marker_time;
                    tag = framer[k].lines[0].tag;
                    any = 1;
                end
                if (!any || !ready)
                    return;
                if (equal) begin
                    start_line();
                end else begin
                    // a lane that is a line behind loses its older lines, otherwise every head is flushed
                    bit dropped;
                    tag_mismatch_count++;
                    dropped = 0;
                    for (int k = 0; k < LANES; k++)
                        if (lane_enabled[k])
                            while (framer[k].lines.size() != 0 &&
                                   framer[k].lines[0].marker_time < newest - 900.0) begin
                                void'(framer[k].lines.pop_front());
                                dropped = 1;
                            end
                    if (!dropped)
                        for (int k = 0; k < LANES; k++)
                            if (lane_enabled[k])
                                void'(framer[k].lines.pop_front());
                    realign_lines();
                end
            end
        endfunction

        local function void realign_lines();
            for (int k = 0; k < LANES; k++)
                lines_since_event[k] = 0;
            line_index = 0;
            new_epoch();
        endfunction

        // one align_start: the row of the previous line is extracted and labeled
        local function void start_line();
            lane_line_t line [LANES];
            bit partial [LANES];
            for (int k = 0; k < LANES; k++) begin
                partial[k] = lines_since_event[k] < PARTIAL_LINES;
                if (lane_enabled[k])
                    line[k] = framer[k].lines.pop_front();
            end
            label_plane(line_index - 1, partial);
            for (int k = 0; k < LANES; k++) begin
                if (!lane_enabled[k])
                    continue;
                if (line[k].complete) begin
                    write_line(k, line_index, line[k].words);
                end else begin
                    pending_id[k]   = line[k].id;
                    pending_line[k] = line_index;
                end
                if (lines_since_event[k] < 1000)
                    lines_since_event[k]++;
                lines_started[k]++;
            end
            line_index++;
            planes_started++;
        endfunction

        // --------------------------------------------------------------------
        // Run extraction
        // --------------------------------------------------------------------
        function void extract_row(int k, int slot, bit partial, output run_t runs[$], output bit truncated);
            run_t run;
            bit   in_run;
            runs.delete();
            truncated = 0;
            if (partial)
                return;
            in_run = 0;
            for (int c = 0; c <= LANE_COLUMNS; c++) begin
                bit on;
                on = (c < LANE_COLUMNS) && (ring[k][slot][c] > threshold[k]);
                if (on && !in_run) begin
                    run.start = c;
                    run.sum   = 0;
                    in_run    = 1;
                end
                if (on)
                    run.sum += ring[k][slot][c];
                if (!on && in_run) begin
                    run.stop = c - 1;
                    in_run   = 0;
                    if (runs.size() < MAX_RUNS) begin
                        runs.push_back(run);
                    end else begin
                        truncated = 1;
                        run_drop_count[k]++;
                    end
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Labeling
        // --------------------------------------------------------------------
        function int find(int label);
            int l;
            l = label;
            while (parent[l] != l)
                l = parent[l];
            return l;
        endfunction

        local function int allocate();
            for (int l = 0; l < LABELS; l++)
                if (!allocated[l]) begin
                    allocated[l] = 1;
                    parent[l]    = l;
                    is_root[l]   = 1;
                    got_run[l]   = 0;
                    won_union[l] = 0;
                    return l;
                end
            return -1;
        endfunction

        local function void add_run(int label, int plane, int k, run_t run, bit fresh);
            feature_t f;
            longint   length;
            longint   first_column;
            longint   last_column;
            f = feature[label];
            length       = run.stop - run.start + 1;
            first_column = 256 * k + run.start;
            last_column  = 256 * k + run.stop;
            if (fresh) begin
                f.count       = 0;
                f.sum         = 0;
                f.x_min       = first_column;
                f.x_max       = last_column;
                f.plane_first = plane;
                f.plane_last  = plane;
                f.moment_x    = 0;
                f.moment_p    = 0;
                f.overflow    = 0;
                f.lossy       = 0;
                f.epoch       = epoch;
            end
            f.count    = saturate(f.count + length, COUNT_MAX, f.overflow);
            f.sum      = saturate(f.sum + run.sum, SUM_MAX, f.overflow);
            f.moment_x = saturate(f.moment_x + length * (first_column + last_column) / 2, MOMENT_X_MAX, f.overflow);
            f.moment_p = saturate(f.moment_p + length * longint'(plane - f.plane_first), MOMENT_P_MAX, f.overflow);
            if (first_column < f.x_min)
                f.x_min = first_column;
            if (last_column > f.x_max)
                f.x_max = last_column;
            if (plane > f.plane_last)
                f.plane_last = plane;
            feature[label] = f;
        endfunction

        // the winner stays root and takes the loser's features
        local function void union_labels(int winner_label, int loser_label);
            int       winner;
            int       loser;
            feature_t w;
            feature_t l;
            winner = find(winner_label);
            loser  = find(loser_label);
            if (winner == loser)
                return;
            w = feature[winner];
            l = feature[loser];
            if (w.plane_first <= l.plane_first) begin
                w.moment_p = saturate(w.moment_p + l.moment_p + l.count * longint'(l.plane_first - w.plane_first),
                                      MOMENT_P_MAX, w.overflow);
            end else begin
                w.moment_p = saturate(w.moment_p + l.moment_p + w.count * longint'(w.plane_first - l.plane_first),
                                      MOMENT_P_MAX, w.overflow);
                w.plane_first = l.plane_first;
            end
            w.count    = saturate(w.count + l.count, COUNT_MAX, w.overflow);
            w.sum      = saturate(w.sum + l.sum, SUM_MAX, w.overflow);
            w.moment_x = saturate(w.moment_x + l.moment_x, MOMENT_X_MAX, w.overflow);
            if (l.x_min < w.x_min)
                w.x_min = l.x_min;
            if (l.x_max > w.x_max)
                w.x_max = l.x_max;
            if (l.plane_last > w.plane_last)
                w.plane_last = l.plane_last;
            w.overflow |= l.overflow;
            w.lossy    |= l.lossy;
            feature[winner]   = w;
            parent[loser]     = winner;
            is_root[loser]    = 0;
            won_union[winner] = 1;
        endfunction

        local function void label_run(int plane, int k, run_t run);
            int root;
            int label;
            list_entry_t entry;
            root = -1;
            foreach (previous_list[k][i]) begin
                list_entry_t p;
                p = previous_list[k][i];
                if (p.start <= run.stop && p.stop >= run.start) begin
                    if (root < 0)
                        root = find(p.label);
                    else
                        union_labels(root, p.label);
                end
            end
            if (root < 0) begin
                label = allocate();
                if (label < 0) begin
                    label_drop_count++;
                    plane_lossy = 1;
                    return;
                end
                add_run(label, plane, k, run, 1);
            end else begin
                label = find(root);
                add_run(label, plane, k, run, 0);
            end
            got_run[label] = 1;
            entry.start = run.start;
            entry.stop  = run.stop;
            entry.label = label;
            current_list[k].push_back(entry);
            if (run.stop == LANE_COLUMNS - 1)
                seam_west[k] = label;
            if (run.start == 0)
                seam_east[k] = label;
            if (k > 0 && run.start == 0 && seam_west[k-1] >= 0)
                union_labels(seam_west[k-1], label);
            if (k < LANES - 1 && run.stop == LANE_COLUMNS - 1 && seam_east[k+1] >= 0)
                union_labels(label, seam_east[k+1]);
        endfunction

        local function record_t make_record(feature_t f);
            record_t r;
            bit      overflow;
            overflow      = f.overflow || (f.plane_last - f.plane_first >= 256);
            r.count       = 16'(f.count);
            r.sum         = 28'(f.sum);
            r.x_min       = 10'(f.x_min);
            r.x_max       = 10'(f.x_max);
            r.plane_first = 8'(f.plane_first);
            r.plane_last  = 8'(f.plane_last);
            r.moment_x    = 26'(f.moment_x);
            r.moment_p    = 20'(f.moment_p);
            r.overflow    = overflow;
            r.lossy       = f.lossy;
            return r;
        endfunction

        // every enabled lane's row of one plane
        function void label_plane(int plane, bit partial [LANES]);
            run_t runs      [LANES][$];
            bit   truncated [LANES];
            int   slot;
            slot = (plane % RING_SLOTS + RING_SLOTS) % RING_SLOTS;
            for (int k = 0; k < LANES; k++) begin
                runs[k].delete();
                truncated[k] = 0;
                if (lane_enabled[k])
                    extract_row(k, slot, partial[k], runs[k], truncated[k]);
            end
            label_runs(plane, runs, truncated);
        endfunction

        // the rows' runs interleaved as the arbiter takes them, then the plane end
        function void label_runs(int plane, run_t runs [LANES][$], bit truncated [LANES]);
            int most;
            bit referenced [LABELS];
            plane_lossy = 0;
            most = 0;
            for (int k = 0; k < LANES; k++) begin
                seam_west[k] = -1;
                seam_east[k] = -1;
                current_list[k].delete();
                if (!lane_enabled[k])
                    continue;
                if (truncated[k])
                    plane_lossy = 1;
                if (runs[k].size() > most)
                    most = runs[k].size();
            end
            for (int l = 0; l < LABELS; l++) begin
                got_run[l]   = 0;
                won_union[l] = 0;
            end
            for (int i = 0; i < most; i++)
                for (int k = 0; k < LANES; k++)
                    if (lane_enabled[k] && i < runs[k].size())
                        label_run(plane, k, runs[k][i]);
            for (int l = 0; l < LABELS; l++)
                referenced[l] = 0;
            for (int k = 0; k < LANES; k++)
                foreach (current_list[k][i])
                    referenced[current_list[k][i].label] = 1;
            if (plane_lossy)
                for (int l = 0; l < LABELS; l++)
                    if (allocated[l] && is_root[l] && got_run[l])
                        feature[l].lossy = 1;
            end_plane(plane, referenced);
            for (int k = 0; k < LANES; k++)
                previous_list[k] = current_list[k];
        endfunction

        local function void end_plane(int plane, bit referenced [LABELS]);
            bit closing [LABELS];
            for (int l = 0; l < LABELS; l++)
                closing[l] = allocated[l] && is_root[l] && !got_run[l] && !won_union[l];
            for (int l = 0; l < LABELS; l++) begin
                if (closing[l]) begin
                    expected_t e;
                    e.rec         = make_record(feature[l]);
                    e.close_plane = plane;
                    e.epoch       = feature[l].epoch;
                    e.close_epoch = epoch;
                    e.long_span   = feature[l].plane_last - feature[l].plane_first >= 256;
                    e.optional    = 0;
                    e.matched     = 0;
                    expected.push_back(e);
                    closes++;
                    if (trace)
                        $display("MODEL close at plane %0d: %s", plane, record_text(e.rec));
                end
            end
            // closed sets and unreferenced merged labels are freed
            for (int l = 0; l < LABELS; l++) begin
                if (!allocated[l])
                    continue;
                if (closing[find(l)] || (!is_root[l] && !referenced[l]))
                    allocated[l] = 0;
            end
            for (int l = 0; l < LABELS; l++)
                if (!allocated[l]) begin
                    parent[l]  = l;
                    is_root[l] = 1;
                end
        endfunction

        // previous lists drop labels that are freed at a core reset
        function int live_labels();
            int n;
            n = 0;
            for (int l = 0; l < LABELS; l++)
                n += allocated[l];
            return n;
        endfunction

    endclass

endpackage
