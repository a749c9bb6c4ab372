Slice hold on the routed layout
===============================

The first routed slice met hold after global routing (+24.3 ps at SS and
+7.3 ps at FF on estimated wires) but read badly once extracted: the first
flop of chain 3 sits beside its scan_in pin, and the two inverters that setup
repair had put on that path were all the delay it had. The first hold repair
on the routed design found nothing to do::

    [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.
    [INFO RSZ-0033] No hold violations found.

Repair does not read the extraction held in the session, only parasitics read
from SPEF, so it timed placement estimates. The same held for the figures of
the final report, which showed wires of no delay: the scan_in path read 12 ps
of cell delay there against 91 ps from SPEF.

The repair stage after detailed routing now writes the extraction as SPEF and
reads it back before hold and setup repair, routes the changes and extracts
again. The final report and the partition views read the final SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (slice, final layout)
     - Extraction in the session
     - Through SPEF, after the routed repair
   * - Worst setup, SS
     - +63.6 ps (misread)
     - +28.0 ps
   * - Worst hold, SS
     - -33.6 ps (misread)
     - +27.4 ps
   * - Worst hold, FF
     - -20.3 ps (misread)
     - +10.1 ps
   * - Detailed route violations after the repair
     - n/a
     - 0
   * - Hold buffers added on the routed layout
     - 0
     - about 300 cells changed or added
