Run 05: power grid and static IR drop
=====================================

Layouts of the RTL as it stood during the afternoon (between commits 177441c
and 1dc53f8, not committed itself), made with ``make final`` at 8 threads and
judged by the sign-off command's layout and deck groups. Run A used the grid
of commit a5ea9cd, run C the grid of commit 1b2fc84.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Sign-off ir, VDD / VSS
     - Global-route overflow
     - Router markers
   * - A
     - M5 10.8 um, M7 21.6 um, M8 and M9 32.4 um, M5 only over macros
     - 17.39% / 15.79%
     - 140 edges
     - 0
   * - B
     - as C, with core M5 at 2.7 um
     - not run
     - 428 edges
     - 0
   * - C
     - M5 5.4 um, M7 5.4 um, M8 and M9 10.8 um, M5 and M6 over macros
     - 1.479% / 1.168%
     - 229 edges
     - 0

Run A's report::

    FAIL  ir           0 of 2 items passed, 1020 s
            fail drop/VDD: 17.39 % (at most 3), 122 mV at g_bank[4].u_bank.g_macro[0].u_sram.u_macro (229.212, 64.032)
            fail drop/VSS: 15.791 % (at most 3), 111 mV at g_bank[4].u_bank.g_macro[0].u_sram.u_macro (229.212, 63.648)
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

The worst points sat on the state macros. Each 8.36 um macro had two 0.12 um
M5 straps per net, which met M6 only where the core's M6 crossed every
10.8 um. The M7 to M9 mesh was sparse for layers that sign-off takes at
0.4 ohm a square. Run C gives each macro wide M5 and its own M6 straps joined
to M7, and brings M7 to 5.4 um and M8 and M9 to 10.8 um. Run B's denser core
M5 took 4% more of the M3 and M4 tracks, nearly doubled the overflow and
lowered no drop, so it was dropped.

Run C, sign-off layout and deck groups:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - placement
     - PASS
     - utilization 72.7%, 80,124 cells
   * - macros, grid
     - PASS
     - every supply pin reaches the grid
   * - routing
     - PASS
     - 0 router violations, 0 opens, 0 shorts, nothing above M7
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - power
     - PASS
     - 245.03 mW, of which macros 213.5 mW
   * - ir
     - PASS
     - VDD 1.479%, VSS 1.168%
   * - drc
     - PASS
     - 0 violations judged (110,787 markers in 14 rules that stock blocks also break, which sign-off does not judge)
   * - lvs
     - PASS
     - 0 opens of 83,540 nets, 0 shorts

Power and drop are estimates: the macros have a typical view only, and
sign-off adds the specification's 4 and 5 mW for each macro on top of the
macros' own Liberty power (213 mW for the macros, against the 108 mW that the
specification states), so the drop is judged at more current than the
specification asks. The supplies are taken as ideal at every M9 strap; the
chip's own drop adds to the block's. Sign-off timing was not rerun on run C.
