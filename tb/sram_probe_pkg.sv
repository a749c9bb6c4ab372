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

    function automatic void note_buffer_write(longint unsigned time_ps, int address, logic [63:0] data, logic [63:0] mask);
        write_event_t item;
        if (!record_buffer_writes) return;
        item.time_ps = time_ps;
        item.address = address;
        item.data = data;
        item.mask = mask;
        buffer_writes.push_back(item);
    endfunction

endpackage
