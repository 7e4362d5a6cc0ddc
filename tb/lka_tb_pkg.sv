// ----------------------------------------------------------------------------
// lka_tb_pkg.sv
// Scoreboard and picture source of the top-level testbench
// ----------------------------------------------------------------------------

package lka_tb_pkg;

    import lka_model_pkg::*;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // The bench keeps its own generator so that a run draws the same traffic
    // in every simulator and after any reseed of $urandom.
    class lka_random;
        int unsigned state;

        function new(input int unsigned seed);
            state = (seed == 0) ? 32'h1234_5678 : seed;
        endfunction

        function int unsigned next();
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            return state;
        endfunction

        // uniform in lo to hi
        function int range(input int lo, input int hi);
            return lo + int'(next() % (hi - lo + 1));
        endfunction

        function bit chance(input int percent);
            return (next() % 100) < percent;
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Pictures
    // ------------------------------------------------------------------------

    // Each frame is drawn from a few parameters: a gradient, a wrapped
    // diagonal texture, stripes, noise and flat patches, so that every mode
    // wins somewhere and neighbors differ across block edges.
    class lka_picture;
        int base;
        int gradient_x;
        int gradient_y;
        int diagonal;
        int stripe;
        int noise;
        int flat_percent;
        int seed;

        function new(input lka_random random, input int style = -1);
            int kind;

            kind = (style < 0) ? random.range(0, 5) : style;
            seed = random.next();
            base = random.range(0, 255);
            gradient_x = random.range(-6, 6);
            gradient_y = random.range(-6, 6);
            diagonal = 0;
            stripe = 0;
            noise = random.range(0, 12);
            flat_percent = 0;
            case (kind)
                0: flat_percent = 30;
                1: diagonal = random.range(1, 9);
                2: stripe = random.range(2, 5);
                3: noise = random.range(40, 120);
                4: begin
                    gradient_x = 0;
                    gradient_y = 0;
                    noise = 0;
                    flat_percent = 100;
                end
                default: begin
                    diagonal = random.range(1, 5);
                    stripe = random.range(1, 3);
                end
            endcase
        endfunction

        function int hash(input int x, input int y);
            int unsigned h;

            h = x * 32'h9E37_79B1 ^ y * 32'h85EB_CA77 ^ seed;
            h ^= h >> 15;
            h *= 32'h2C1B_3C6D;
            h ^= h >> 13;
            return int'(h & 32'h7FFF_FFFF);
        endfunction

        function void block(input int bx, input int by, output int pixels [8][8]);
            int gx;
            int gy;
            int value;
            bit flat;

            flat = (hash(bx, by + 4096) % 100) < flat_percent;
            for (int y = 0; y < 8; y++) begin
                for (int x = 0; x < 8; x++) begin
                    gx = 8 * bx + x;
                    gy = 8 * by + y;
                    if (flat) begin
                        value = base + gradient_x * bx + gradient_y * by;
                    end else begin
                        value = base + (gradient_x * gx + gradient_y * gy) / 2;
                        if (diagonal != 0) value += ((gx + gy) * diagonal) % 64 - 32;
                        if (stripe != 0) value += (((gx >> stripe) & 1) != 0) ? 40 : -40;
                        if (noise != 0) value += hash(gx, gy) % (noise + 1) - noise / 2;
                    end
                    pixels[y][x] = (value < 0) ? 0 : (value > 255) ? 255 : value;
                end
            end
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Packets waiting for the input driver, in stream order
    class lka_stimulus;
        lka_packet send_q [$];

        function void put(input lka_packet packet);
            send_q.push_back(packet);
        endfunction

        function void put_command(input logic [63:0] beat);
            put(lka_single(beat, 2'd1));
        endfunction

        function void put_write(input int address, input logic [31:0] value);
            put_command(lka_cmd_write(address, value));
        endfunction

        function void put_read(input int address);
            put_command(lka_cmd_read(address));
        endfunction

        function void put_window(input int stream, input int slot);
            put_command(lka_cmd_window(stream, slot));
        endfunction

        function void put_bist(input logic [9:0] mask);
            put_command(lka_cmd_bist(mask));
        endfunction

        function void put_start(input int stream, input int number, input int kind, input int qp,
                                input int width, input int height);
            put_command(lka_cmd_frame(stream, number, kind, qp, width, height));
        endfunction

        function void put_report(input int stream, input int number, input int qp,
                                 input logic [31:0] bits);
            put(lka_single(lka_report(stream, number, qp, bits), 2'd2));
        endfunction

        function void put_block(input lka_picture picture, input int bx, input int by);
            int pixels [8][8];

            picture.block(bx, by, pixels);
            put(lka_pixels(pixels));
        endfunction

        // Blocks first to first + count - 1 of a frame in raster order
        function void put_blocks(input lka_picture picture, input int width, input int first,
                                 input int count);
            for (int i = first; i < first + count; i++) put_block(picture, i % width, i / width);
        endfunction

        function void put_frame(input int stream, input int number, input int kind, input int qp,
                                input int width, input int height, input lka_picture picture);
            put_start(stream, number, kind, qp, width, height);
            put_blocks(picture, width, 0, width * height);
        endfunction

        function void put_flat(input int value);
            int pixels [8][8];

            for (int y = 0; y < 8; y++) begin
                for (int x = 0; x < 8; x++) pixels[y][x] = value;
            end
            put(lka_pixels(pixels));
        endfunction

        // A pixel block of a given length, with an optional class change
        function lka_packet bad_block(input int beats, input int change_beat = -1,
                                      input logic [1:0] change_to = 2'd1);
            lka_packet p;

            p = new();
            for (int i = 0; i < beats; i++) begin
                p.add({8{8'(17 * i + 3)}}, (i == change_beat) ? change_to : 2'd0, i == beats - 1);
            end
            return p;
        endfunction

        // A one-beat packet stretched to several beats
        function lka_packet long_single(input logic [63:0] beat, input logic [1:0] kind,
                                        input int beats, input int change_beat = -1);
            lka_packet p;

            p = new();
            for (int i = 0; i < beats; i++) begin
                p.add(beat, (i == change_beat) ? 2'd3 - kind : kind, i == beats - 1);
            end
            return p;
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Memory faults
    // ------------------------------------------------------------------------

    // The macro models take a stuck bit and a single upset from the command
    // line (+memory_stuck=NAME, +memory_upset=NAME, NAME an instance of the
    // BIST mask). The stuck bit fails every march that selects its macro.
    // The upset is written by the first march that selects its macro, which
    // fails, and is gone by the next.
    class lka_faults;
        logic [9:0] stuck;
        logic [9:0] upset;
        string      unknown [$];

        function new();
            string name;

            stuck = '0;
            upset = '0;
            if ($value$plusargs("memory_stuck=%s", name)) stuck = macro_bit(name);
            if ($value$plusargs("memory_upset=%s", name)) upset = macro_bit(name);
        endfunction

        function logic [9:0] macro_bit(input string name);
            string macros [10] = '{"u_block_fifo", "u_above_row", "u_above_mode", "u_history0",
                                   "u_history1", "u_history2", "u_history3", "u_sums",
                                   "u_window", "u_trajectory"};

            foreach (macros[i]) begin
                if (macros[i] == name) return 10'(1) << i;
            end
            unknown.push_back(name);
            return '0;
        endfunction

        // BIST_STATUS at the end of an accepted march
        function logic [31:0] march(input logic [9:0] mask);
            logic [9:0] failing;

            failing = mask & (stuck | upset);
            upset &= ~mask;
            return (failing == '0) ? 32'h0000_3000 : {18'h0, 4'b1000, failing};
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    class lka_scoreboard;
        lka_model model;
        int       errors;
        int       received [3];
        int       max_reports;
        realtime  first_block_time;
        realtime  last_block_time;
        int       blocks_timed;
        longint   matched_prefix [int];

        function new(input lka_model model);
            this.model = model;
            errors = 0;
            max_reports = 20;
            blocks_timed = 0;
            for (int k = 0; k < 3; k++) received[k] = 0;
        endfunction

        function void fail(input string message);
            errors++;
            if (errors <= max_reports) $display("%t MISMATCH %s", $realtime, message);
        endfunction

        // Queue access by record class
        function int size_of(input int kind);
            case (kind)
                REC_BLOCK: return model.block_q.size();
                REC_FRAME: return model.frame_q.size();
                default:   return model.read_q.size();
            endcase
        endfunction

        function lka_expect head(input int kind);
            case (kind)
                REC_BLOCK: return model.block_q[0];
                REC_FRAME: return model.frame_q[0];
                default:   return model.read_q[0];
            endcase
        endfunction

        function void drop_head(input int kind);
            case (kind)
                REC_BLOCK: void'(model.block_q.pop_front());
                REC_FRAME: void'(model.frame_q.pop_front());
                default:   void'(model.read_q.pop_front());
            endcase
        endfunction

        function lka_expect item(input int kind, input int index);
            case (kind)
                REC_BLOCK: return model.block_q[index];
                REC_FRAME: return model.frame_q[index];
                default:   return model.read_q[index];
            endcase
        endfunction

        // Whether a record is still owed, leaving out the ones a reset may
        // have lost
        function bit owed();
            lka_expect expected;

            for (int kind = 0; kind < 3; kind++) begin
                for (int i = 0; i < size_of(kind); i++) begin
                    expected = item(kind, i);
                    if (!expected.optional && !expected.conditional) return 1;
                end
            end
            return 0;
        endfunction

        function string image(input int kind, input logic [31:0] words [4], input int beats);
            string text;

            text = $sformatf("class %0d [", kind);
            for (int i = 0; i < beats; i++) text = {text, $sformatf(" %08h", words[i])};
            return {text, " ]"};
        endfunction

        // A whole record from the output stream, with the time its first beat
        // was offered
        function void record(input int kind, input logic [31:0] words [4], input int beats,
                             input realtime offered, input realtime taken);
            lka_expect expected;
            bit start_sent;

            if (kind < 0 || kind > 2) begin
                fail($sformatf("record of reserved %s", image(kind, words, beats)));
                return;
            end
            received[kind]++;
            start_sent = model.parser_start_sent;
            if (kind == REC_FRAME && model.parser_start_valid &&
                words[0][28:24] == model.parser_start_stream[4:0] &&
                words[0][15:0] == model.parser_start_number[15:0]) begin
                model.parser_start_sent = 1;
            end
            if (kind == REC_BLOCK) begin
                if (blocks_timed == 0) first_block_time = taken;
                last_block_time = taken;
                blocks_timed++;
            end

            while (size_of(kind) > 0) begin
                expected = head(kind);
                if (expected.optional || expected.conditional) begin
                    if ((expected.deadline == 0 || offered <= expected.deadline) &&
                        expected.accepts(words, beats)) begin
                        drop_head(kind);
                        if (expected.conditional && start_sent) begin
                            fail($sformatf("%s sent after the frame's own record",
                                           expected.what));
                        end
                        taken_item(expected, words);
                        return;
                    end
                    drop_head(kind);
                    continue;
                end
                drop_head(kind);
                if (!expected.accepts(words, beats)) begin
                    fail($sformatf("got %s, expected %s", image(kind, words, beats),
                                   expected.image()));
                    return;
                end
                taken_item(expected, words);
                return;
            end
            fail($sformatf("unexpected %s", image(kind, words, beats)));
        endfunction

        function void taken_item(input lka_expect expected, input logic [31:0] words [4]);
            if (expected.kind == REC_BLOCK && expected.serial >= 0) begin
                matched_prefix[expected.serial] = expected.prefix_cost;
            end
            if (expected.cost_open && matched_prefix.exists(expected.serial)) begin
                if (longint'(words[1]) < matched_prefix[expected.serial]) begin
                    fail($sformatf("%s: cost %0d below the blocks already recorded (%0d)",
                                   expected.what, words[1], matched_prefix[expected.serial]));
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // Reset windows
        // ---------------------------------------------------------------------

        // Everything owed when a reset starts may be lost. Records begun by
        // the deadline may still finish; zero deadline means any time.
        function void forgive(input realtime deadline);
            lka_expect expected;

            for (int kind = 0; kind < 3; kind++) begin
                for (int i = 0; i < size_of(kind); i++) begin
                    expected = item(kind, i);
                    if (!expected.optional) begin
                        expected.optional = 1;
                        expected.deadline = deadline;
                    end
                end
            end
        endfunction

        // After a core reset the fabric side owes an aborted record for the
        // last frame start it passed, unless that frame's record was sent
        function void expect_parser_abort();
            lka_expect aborted;

            if (!model.parser_start_valid || model.parser_start_sent) return;
            aborted = new(REC_FRAME, $sformatf("aborted frame %0d of stream %0d after core reset",
                                               model.parser_start_number,
                                               model.parser_start_stream));
            aborted.word[0] = {1'b1, model.parser_start_type[1:0], model.parser_start_stream[4:0],
                               8'h0, model.parser_start_number[15:0]};
            aborted.conditional = 1;
            model.frame_q.push_back(aborted);
        endfunction

        // Ends a reset window: what was lost is let go, and an owed aborted
        // record must have come
        function void close_window();
            lka_expect expected;

            for (int kind = 0; kind < 3; kind++) begin
                for (int i = size_of(kind) - 1; i >= 0; i--) begin
                    expected = item(kind, i);
                    if (expected.conditional && !model.parser_start_sent) begin
                        fail($sformatf("missing %s", expected.what));
                    end
                    if (expected.optional || expected.conditional) begin
                        case (kind)
                            REC_BLOCK: model.block_q.delete(i);
                            REC_FRAME: model.frame_q.delete(i);
                            default:   model.read_q.delete(i);
                        endcase
                    end
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // End of run
        // ---------------------------------------------------------------------

        function void finish();
            string name [3] = '{"block", "frame", "read"};

            for (int kind = 0; kind < 3; kind++) begin
                for (int i = 0; i < size_of(kind); i++) begin
                    if (!item(kind, i).optional && !item(kind, i).conditional) begin
                        fail($sformatf("missing %s record: %s", name[kind],
                                       item(kind, i).image()));
                    end
                end
            end
        endfunction
    endclass

endpackage
