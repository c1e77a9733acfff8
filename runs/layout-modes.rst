=========================================
Clock tree: which modes the repairs see
=========================================

The first clock tree was built on the S = 4 placement, whose repairs had seen only the
func constraints. We then loaded all five modes at SS and FF as timing scenes and read
each mode's slack on that tree before any repair.

Setup failed in mbist and tap, by far more than anything in func:

.. code-block:: text

   u_bist.b_wbit$_DFF_P_ -> u_coef1.wdata_q[64]$_DFF_P_/D   mbist_ss   -386.39 (VIOLATED)
                                                          tap_ss     -447.62 (VIOLATED)
   12   21.21  336.49  178.95  801.27 ^ _071108_/Y (INVx1_ASAP7_75t_R)

``b_wbit`` is the BIST's write data bit, which fans out to every write-data register of
all eight wrappers. In func the BIST select is held at 0 by case analysis, so placement
never timed this net and left it on an ``INVx1`` with a 336 ps slew. The fix was in the
flow: placement now repairs every mode at SS, and the net got a buffer tree there.

Repairing all ten scenes (five modes at SS and FF) after the tree worked, but the repair
peaked at 21 GB and took 158 s. With tap and shift alone it peaked at 5 GB. tap leaves
the BIST select and test mode free, so its paths include those of func and mbist, and
shift times hold between ``clk_isp`` and ``clk_cfg``, which capture does not. The flow
therefore repairs tap and shift at SS and FF, and reports every mode afterwards.

====================================  =============  =============
figure (S = 4, after the tree)        ten scenes     tap and shift
====================================  =============  =============
peak memory                           21.4 GB        5.0 GB
wall time of the stage                158 s          38 s
worst setup, SS                       +3.9 ps        +14.1 ps
worst hold, FF                        +10.0 ps       +10.0 ps
hold buffers                          4,271          4,272
====================================  =============  =============

The same run showed that the tree gave ``clk_cfg`` a latency of 86 ps against 279 to
308 ps for ``clk_isp``. In shift the tester runs the two clocks in phase, so hold is
checked across, and shift at SS missed hold by 128 ps on the register file's paths into
``clk_isp``. A chain of BUFx4 cells at the ``clk_cfg`` port now brings its mean latency
up to that of ``clk_isp`` (9 buffers at S = 4, 8 at S = 8). That saved about 300 hold
buffers (3,969 against 4,272 on the same placement).

We also tried to clock the macros directly from a leaf net of the register tree, and
from the net one level above, in place of the BUFx4 that the floorplan puts at each
macro. At FF the hold misses, summed to the 10 ps margin, were:

===========================  ===========  ==========
macro clock                  endpoints    sum
===========================  ===========  ==========
BUFx4 from the floorplan     1,638        -30.0 ns
leaf net directly            1,611        -27.8 ns
net one level up             1,859        -135.5 ns
===========================  ===========  ==========

The leaf net saves 7%, which is not worth a tree that the floorplan's buffer no longer
isolates from the macro pins, and the upper net makes the macros over 100 ps late. The
buffers stay. Most of the hold buffers sit on the macros' write-data inputs, whose hold
time is about 50 ps at every corner.
