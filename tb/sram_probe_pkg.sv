package sram_probe_pkg;

    typedef struct {
        longint unsigned time_ps;
        int              address;
        logic [63:0]     data;
        logic [63:0]     mask;
    } write_event_t;

    // writes into the write-combining SRAMs, read by the latency check
    write_event_t buffer_writes[$];
    bit           record_buffer_writes = 0;

    // both macro models report every write with their instance path, and only
    // the write-combining halves (instances named u_wcb) are kept
    function automatic bit is_buffer_path(string path);
        for (int i = 0; i + 5 <= path.len(); i++)
            if (path.substr(i, i + 4) == "u_wcb")
                return 1;
        return 0;
    endfunction

    function automatic void note_buffer_write(string path, longint unsigned time_ps, int address, logic [63:0] data, logic [63:0] mask);
        write_event_t item;
        if (!record_buffer_writes) return;
        if (!is_buffer_path(path)) return;
        item.time_ps = time_ps;
        item.address = address;
        item.data = data;
        item.mask = mask;
        buffer_writes.push_back(item);
    endfunction

endpackage
