`timescale 1ns/1ps
package bench_pkg;

    localparam int TILES = 2048;
    localparam int REGIONS = 8;
    localparam int TABLE_BYTES = 8 * TILES;

    // error count and report
    int unsigned error_count = 0;
    int unsigned error_print_limit = 40;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= error_print_limit)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        if (error_count == error_print_limit + 1)
            $display("ERROR further errors are counted but not printed");
    endfunction

    function automatic void note(string message);
        $display("NOTE at %0.3f ns: %s", $realtime, message);
    endfunction

    // xorshift, so that both simulators draw the same numbers
    int unsigned random_state = 32'h1f2e3d4c;

    function automatic void random_seed(int unsigned seed);
        random_state = (seed + 1) * 32'h9e3779b9;
        if (random_state == 0)
            random_state = 32'h1f2e3d4c;
    endfunction

    function automatic int unsigned random_word();
        int unsigned value;
        value = random_state;
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state = value;
        return value;
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        if (limit == 0)
            return 0;
        return random_word() % limit;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_below(high - low + 1));
    endfunction

    function automatic bit random_percent(int unsigned percent);
        return random_below(100) < percent;
    endfunction

    // records
    function automatic bit [63:0] make_record(bit [31:0] id, int x_min, int x_max, int y_min, int y_max);
        bit [63:0] record;
        record = '0;
        record[31:0] = id;
        record[37:32] = x_min[5:0];
        record[43:38] = x_max[5:0];
        record[48:44] = y_min[4:0];
        record[53:49] = y_max[4:0];
        return record;
    endfunction

    function automatic bit record_last(bit [63:0] record);
        return record[54];
    endfunction

    function automatic int record_updates(bit [63:0] record);
        int width;
        int height;
        width = int'(record[43:38]) - int'(record[37:32]) + 1;
        height = int'(record[53:49]) - int'(record[48:44]) + 1;
        if (width <= 0 || height <= 0)
            return 0;
        return width * height;
    endfunction

    function automatic string record_text(bit [63:0] record);
        return $sformatf("id %08h x %0d..%0d y %0d..%0d%s", record[31:0], record[37:32], record[43:38],
                         record[48:44], record[53:49], record[54] ? " last" : "");
    endfunction

    // table index 4t + s of tile (x, y)
    function automatic int tile_index(int x, int y);
        bit [5:0] column;
        bit [4:0] row;
        int slice;
        int local_index;
        column = x[5:0];
        row = y[4:0];
        slice = {row[0], column[0]};
        local_index = {row[4:1], column[5:1]};
        return 4 * local_index + slice;
    endfunction

    function automatic int region_of(int index);
        return 2 * (index % 4) + ((index / 4) % 2);
    endfunction

    // expected results
    int unsigned tile_count [TILES];
    int unsigned tile_base [TILES];
    int unsigned half_total [REGIONS];
    int unsigned region_offset [REGIONS];
    int unsigned total_entries = 0;
    int unsigned pass_one_updates = 0;
    bit [31:0] entry_id [];
    bit entry_set [];
    int unsigned pass_two_updates = 0;
    int unsigned dropped_updates = 0;
    int write_entry [$];
    int write_region [$];

    function automatic void model_pass_one(bit [63:0] records[$]);
        for (int index = 0; index < TILES; index++)
            tile_count[index] = 0;
        pass_one_updates = 0;
        foreach (records[position]) begin
            bit [63:0] record;
            record = records[position];
            for (int y = int'(record[48:44]); y <= int'(record[53:49]); y++)
                for (int x = int'(record[37:32]); x <= int'(record[43:38]); x++) begin
                    tile_count[tile_index(x, y)]++;
                    pass_one_updates++;
                end
        end

        for (int region = 0; region < REGIONS; region++)
            half_total[region] = 0;
        for (int index = 0; index < TILES; index++) begin
            int region;
            region = region_of(index);
            half_total[region] += tile_count[index];
        end
        total_entries = 0;
        for (int region = 0; region < REGIONS; region++) begin
            region_offset[region] = total_entries;
            total_entries += half_total[region];
        end

        // bases in list order, region by region and by local index
        for (int region = 0; region < REGIONS; region++) begin
            int unsigned running;
            running = region_offset[region];
            for (int local_index = region % 2; local_index < TILES / 4; local_index += 2) begin
                int index;
                index = 4 * local_index + region / 2;
                tile_base[index] = running;
                running += tile_count[index];
            end
        end
    endfunction

    function automatic void model_pass_two(bit [63:0] records[$]);
        int unsigned cursor [TILES];
        int unsigned remaining [TILES];
        entry_id = new[total_entries];
        entry_set = new[total_entries];
        for (int n = 0; n < int'(total_entries); n++) begin
            entry_id[n] = '0;
            entry_set[n] = 0;
        end
        for (int index = 0; index < TILES; index++) begin
            cursor[index] = tile_base[index];
            remaining[index] = tile_count[index];
        end
        pass_two_updates = 0;
        dropped_updates = 0;
        write_entry.delete();
        write_region.delete();

        // row by row is also the expander's order within one region
        foreach (records[position]) begin
            bit [63:0] record;
            record = records[position];
            for (int y = int'(record[48:44]); y <= int'(record[53:49]); y++)
                for (int x = int'(record[37:32]); x <= int'(record[43:38]); x++) begin
                    int index;
                    index = tile_index(x, y);
                    pass_two_updates++;
                    if (remaining[index] == 0) begin
                        dropped_updates++;
                    end else begin
                        entry_id[cursor[index]] = record[31:0];
                        entry_set[cursor[index]] = 1;
                        write_entry.push_back(int'(cursor[index]));
                        write_region.push_back(region_of(index));
                        cursor[index]++;
                        remaining[index]--;
                    end
                end
        end
    endfunction

    function automatic int region_of_entry(int n);
        for (int region = REGIONS - 1; region >= 0; region--)
            if (n >= int'(region_offset[region]) && half_total[region] != 0)
                return region;
        return -1;
    endfunction

    // bursts of pass two under the buffer's policy: a line leaves when full, the oldest one when
    // its half is down to one free line, and the rest at the flush
    longint unsigned evict_line [$];
    bit [15:0] evict_mask [$];

    function automatic void model_evictions(longint unsigned list_line, int lines_per_half);
        evict_line.delete();
        evict_mask.delete();
        for (int region = 0; region < REGIONS; region++) begin
            longint unsigned open_line [$];
            bit [15:0] open_mask [$];
            foreach (write_entry[position]) begin
                longint unsigned line;
                int found;
                if (write_region[position] != region)
                    continue;
                line = list_line + longint'(write_entry[position] / 16);
                found = -1;
                foreach (open_line[k])
                    if (open_line[k] == line)
                        found = k;
                if (found < 0) begin
                    open_line.push_back(line);
                    open_mask.push_back(16'd0);
                    found = open_line.size() - 1;
                end
                open_mask[found][write_entry[position] % 16] = 1'b1;
                if (open_mask[found] == 16'hffff) begin
                    evict_line.push_back(open_line[found]);
                    evict_mask.push_back(open_mask[found]);
                    open_line.delete(found);
                    open_mask.delete(found);
                end
                if (lines_per_half - open_line.size() <= 1) begin
                    evict_line.push_back(open_line[0]);
                    evict_mask.push_back(open_mask[0]);
                    open_line.delete(0);
                    open_mask.delete(0);
                end
            end
            foreach (open_line[k]) begin
                evict_line.push_back(open_line[k]);
                evict_mask.push_back(open_mask[k]);
            end
        end
    endfunction

    // memory behind the write slave, one 32-bit word a key (byte address / 4)
    bit [31:0] memory_data [longint unsigned];
    int unsigned memory_tag [longint unsigned];
    bit [3:0] memory_bytes [longint unsigned];

    // every start opens a new tag, so that overlaps are judged within one pass
    int unsigned write_tag = 0;
    longint unsigned tag_words [$];
    longint unsigned burst_line [$];
    bit [15:0] burst_mask [$];
    real beat_time [$];
    int beat_entries [$];
    real first_address_time = -1.0;
    int unsigned responses = 0;
    int unsigned error_responses = 0;

    function automatic void begin_tag();
        write_tag++;
        tag_words.delete();
        burst_line.delete();
        burst_mask.delete();
        beat_time.delete();
        beat_entries.delete();
        first_address_time = -1.0;
        responses = 0;
        error_responses = 0;
    endfunction

    function automatic void memory_write(longint unsigned address, bit [255:0] data, bit [31:0] strobe);
        for (int group = 0; group < 8; group++) begin
            bit [3:0] bytes;
            longint unsigned key;
            bit [31:0] word;
            bytes = strobe[4 * group +: 4];
            if (bytes == 0)
                continue;
            key = (address >> 2) + longint'(group);
            if (bytes != 4'hf)
                fail($sformatf("strobe %h covers part of the word at %010h", bytes, key << 2));
            if (memory_tag.exists(key) && memory_tag[key] == write_tag) begin
                if ((memory_bytes[key] & bytes) != 0)
                    fail($sformatf("bursts of one pass both write the word at %010h", key << 2));
            end else begin
                memory_tag[key] = write_tag;
                memory_bytes[key] = 0;
                tag_words.push_back(key);
            end
            word = memory_data.exists(key) ? memory_data[key] : '0;
            for (int lane = 0; lane < 4; lane++)
                if (bytes[lane])
                    word[8 * lane +: 8] = data[32 * group + 8 * lane +: 8];
            memory_data[key] = word;
            memory_bytes[key] |= bytes;
        end
    endfunction

    // written in the current tag, with every byte
    function automatic bit word_written(longint unsigned address, output bit [31:0] word);
        longint unsigned key;
        key = address >> 2;
        word = '0;
        if (!memory_tag.exists(key) || memory_tag[key] != write_tag)
            return 0;
        word = memory_data[key];
        return memory_bytes[key] == 4'hf;
    endfunction

    function automatic bit word_touched(longint unsigned address);
        longint unsigned key;
        key = address >> 2;
        return memory_tag.exists(key) && memory_tag[key] == write_tag;
    endfunction

    // write slave settings
    int unsigned awready_percent = 100;
    int unsigned wready_percent = 100;
    int unsigned response_delay_max = 0;
    int unsigned error_response_percent = 0;
    bit hold_wready_in_burst = 0;
    bit holding_wready = 0;
    bit hold_ready = 0;

    // record source and its log
    bit [63:0] source_queue [$];
    int unsigned source_gap_percent = 0;
    real accept_time [$];
    bit [63:0] accept_record [$];

    function automatic void clear_accept_log();
        accept_time.delete();
        accept_record.delete();
    endfunction

endpackage
