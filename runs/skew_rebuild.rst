Clock skew on a rebuild of 6d91e73 (top-17)
===========================================

A clean checkout of 6d91e73 was built with ``make signoff`` on a second
machine of the same kind, as a new user would build it: an empty build
folder, an empty HOME and the pinned 8 threads, from 14:29 to about 21:50
on 25 December. The build inputs of 6d91e73 are those of release 1.1
(e6a05ab). We call its top top-17.

The shard came out as shard-9 again. Its sign-off run gave
``SIGNOFF PASS asfs_shard`` (28 passed), and every figure equals
``runs/signoff.csv``. The top's sign-off run gave ``SIGNOFF PASS
brocket_asfs`` (29 passed), but the top is not release 1.1's top-16:

.. list-table::
   :header-rows: 1

   * - figure
     - top-16 (release 1.1)
     - top-17 (this rebuild)
   * - setup, func, SS
     - +10.5 ps
     - +11.0 ps
   * - hold, shift, FF
     - +7.4 ps
     - +7.9 ps
   * - cell area
     - 3,242.33 um2
     - 3,174.02 um2
   * - wire length
     - 319,773 um
     - 318,510 um
   * - cells at the final stage
     - 22,677
     - 21,790
   * - first line of the initial placement (one thread, OMP_NUM_THREADS=1)
     - residual 0.00081732
     - residual 0.00075283

The own checks passed the four-state reset simulation, the scan shift (25
chains, 53,660 flops) and flat timing (setup +6.3 ps, hold +4.5 ps). The
targets script failed one target:

.. code-block:: text

   PASS clock insertion: 575.0 ps (slow corner, rising edge, u_shard5/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, u_grant_merge.g_stream[2].u_fifo.entry[51]$_DFFE_PP_/CLK earliest); limit at most 600 ps
   FAIL clock skew: 119.0 ps (slow corner, midway arrivals, u_shard5/u_tables.u_token_mem[0].u_sram.u_sram/rclk latest, u_grant_merge.g_stream[2].u_fifo.entry[51]$_DFFE_PP_/CLK earliest); limit at most 100 ps

So a clean rebuild of release 1.1's inputs on another machine is not
signed off, and release 1.1's signed-off statement holds for its own
databases only. The miss stands in ``signoff/pending`` until a fixed flow
passes.

The residual of top-17's placement is the one that top-14 gave, the top
placed on an earlier machine with the placer's OpenMP regions unpinned
(runs/top_repeat.rst), and top-17 ends with 21,790 cells against
top-14's 21,788. So top-17 is most likely top-14's placement. top-14 was
taken through sign-off without the targets script, and the estimates of
its clock stage missed the extraction by up to 70 ps between regions
(runs/top_repeat.rst, Port registers on three tops). The earliest sink of
top-17 is a grant FIFO flop of the east strip, one of the regions that
those estimates put late.
