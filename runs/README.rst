==============
Layout runs
==============

Each row is one run of the layout flow from the synthesized netlist, with its
figures from the flow's own reports (``make run-summary``). Slack is taken on
placement estimates after the clock tree, on global routing parasitics at
global route, and on extracted parasitics for a finished run. Setup is read at
the slow corner and hold at the fast one. Overflow counts tracks over the
global router's derated capacity, since no run used more tracks than exist.
Runtime is the wall-clock time of make from the netlist on 8 threads. Figures
that rest on the SRAM macros rest on their typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 9 9 12 8 10 8 14

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Runtime (s)
     - Record
   * - 1
     - detailed route
     - -134.6 (+95.8 without the lockup paths)
     - -134.6
     - +10.0
     - 108
     - 314
     - not kept
     - 80
     - Stack macro pin access
   * - 2
     - detailed route
     - not kept
     - not kept
     - not kept
     - not kept
     - 455
     - not kept
     - 91
     - Stack macro pin access
   * - 3
     - final
     - -131.9 (+50.9 without the lockup paths)
     - -131.9
     - +5.0
     - 108
     - 0
     - not kept
     - 116
     - Stack macro pin access
   * - 4
     - final
     - +25.2
     - 0
     - -0.5
     - not kept
     - 0
     - not kept
     - 135
     - Scan order and hold buffers
   * - 5
     - final
     - +26.3
     - 0
     - +10.1
     - 91
     - 0
     - 11,659
     - 107
     - Scan order and hold buffers
   * - 6
     - final
     - +24.6
     - 0
     - +2.4
     - 101
     - 0
     - 11,694
     - 72
     - Sign-off timing of the first layouts
   * - 7
     - final
     - +21.1
     - 0
     - +4.7
     - 110
     - 0
     - 11,664
     - 44 (from the clock tree)
     - Sign-off timing of the first layouts
   * - 8
     - final
     - +37.4
     - 0
     - +9.8
     - 108
     - 0
     - 11,669
     - 101
     - M7 strap ends
   * - 9
     - final
     - +29.1
     - 0
     - +9.6
     - 92
     - 0
     - 11,668
     - 115
     - Sign-off timing of the first layouts
   * - 10
     - final
     - +53.0
     - 0
     - +10.0
     - 82
     - 0
     - 11,668
     - 137
     - Sign-off timing of the first layouts
   * - 11
     - final
     - +53.0
     - 0
     - +10.0
     - 82
     - 0
     - 11,668
     - about 120
     - make signoff from a clean checkout of A0
   * - 12
     - final
     - +53.1
     - 0
     - +10.1
     - 82
     - 0
     - 11,669
     - 150
     - make signoff from a clean checkout of A0 (hold by class)
   * - B0-1
     - final
     - +53.0
     - 0
     - +10.0
     - not kept
     - 0
     - 11,668
     - 53 (from A0's database)
     - B0 metal-only change
   * - B0-2
     - final
     - +53.1
     - 0
     - +10.1
     - not kept
     - 0
     - 11,669
     - about 60 (from A0's database)
     - B0 metal-only change
   * - G-1
     - final
     - +23.7
     - 0
     - +6.5
     - 10 over derated
     - 0
     - 11,702
     - 148 (from the netlist)
     - Speed grade 1066 closure
   * - G-2
     - final
     - +27.5
     - 0
     - -0.4
     - 23 over derated
     - 0
     - 11,709
     - 153 (from the netlist)
     - Speed grade 1066 closure
   * - G-3
     - final
     - +27.5
     - 0
     - +10.2
     - 23 over derated
     - 0
     - 11,710
     - 172 (from the netlist)
     - Speed grade 1066 closure
   * - G-T1
     - final
     - +31.5
     - 0
     - +10.4
     - 26 over derated
     - 0
     - 11,694
     - 151 (from the netlist)
     - IR drop at the bump offsets
   * - G-T2
     - final
     - +16.0
     - 0
     - +10.1
     - 24 over derated
     - 0
     - 11,683
     - 171 (from the netlist)
     - IR drop at the bump offsets
   * - G-4
     - final
     - +19.1
     - 0
     - +10.1
     - 23 over derated
     - 0
     - 11,684
     - 192 (from the netlist)
     - IR drop at the bump offsets
   * - G-6
     - final
     - +19.1
     - 0
     - +10.1
     - 23 over derated
     - 0
     - 11,684
     - 210 (from the netlist)
     - IR drop at the bump offsets
   * - C0-0
     - final
     - +29.4
     - 0
     - +10.3
     - 68 over derated
     - 0
     - 11,598
     - 124 (from the netlist)
     - Power recovery of C0
   * - C0-1
     - final
     - +29.1
     - 0
     - +10.1
     - not kept
     - 0
     - not kept
     - about 180 (from the netlist)
     - Power recovery of C0
   * - C0-2
     - final
     - +31.4
     - 0
     - +10.1
     - 94 over derated
     - 0
     - 11,691
     - 180 (from the netlist)
     - Power recovery of C0
   * - C1-1
     - final
     - +31.4
     - 0
     - +10.1
     - incremental, none reported
     - 0
     - 11,691
     - 19 on 4 threads (from C0's database)
     - Revision C1
   * - 13
     - final
     - +37.8
     - 0
     - +10.3
     - 68 over derated
     - 0
     - 11,635
     - 121
     - Design repairs
   * - G-7
     - final
     - +16.7
     - 0
     - +10.1
     - 94 over derated
     - 0
     - 11,739
     - 161
     - Design repairs
   * - C0-3
     - final
     - +31.2
     - 0
     - +10.2
     - 156 over derated
     - 0
     - 11,744
     - 167
     - Design repairs
   * - C1-2
     - final
     - +20.3
     - 0
     - +10.2
     - incremental, none reported
     - 0
     - 11,744
     - 20 on 4 threads (from C0's database)
     - Design repairs

Runs C0-0 to C0-2 are revision C0 (``make c0-gds``, variant c0): C0-0 is B0's
RTL laid out with C0's flow as a control, C0-1 carries C0's clock gates and
C0-2 adds the power recovery of the routed ECO stage; C0-2 is the layout that
``make c0-gds`` builds. C0-1's reports were overwritten by C0-2's in the same
folder; its figures are from its final report, read before that.

C1-1 is revision C1 (``make c1-gds``, variant c1), the change script on
C0-2's final database; its runtime is that of the script alone. C1's row of ``runs/signoff.csv`` was written by a recording run of the
checks that give the recorded figures on C1-1, as C0's was (record
Revision C1).

Runs G-1 to G-3 are the speed grade 1066 (``make g1066-gds``, variant
g1066), all from one netlist synthesized at 0.9375 ns: G-1 with A0's pin
regions and the released flow unchanged, G-2 with A0's pins, G-3 with A0's
pins and the hold ECO after detailed routing; their slack is read against the
grade's period.

G-T1, G-T2 and G-4 are the grade with M5 straps of its own over every macro
(record IR drop at the bump offsets): G-T1 a trial with the straps at a
quarter pitch from the macro's edge and off the M5 tracks, G-T2 the same with
the core grid's M5 straps every 2.7 um in place of 5.4, and G-4 the committed
grid (straps on tracks and inside the pins' span), whose sign-off run failed
on slew at two inverters; G-6 adds the routed ECO stage's resizing of those
two (commit 6916fa0) and is the grade's layout from then on. A run between
them (G-5) tried a slew repair by the flow's own timer, which found nothing
to mend; its layout was not kept. G-T1 and G-T2 ran from the working tree in
variants of their own (``G1066_VARIANT``); the setting that G-T2 used for
the core M5 pitch was not kept. G-4 is ``make g1066-gds`` at commit 83f0f0d.

Two trials of the grade ran in variants of their own from the released
synthesized netlist (record Slew of the grade's scan enable inverters):
``slewtrial`` with the routed ECO stage's new setting left empty, whose
final DEF equals G-6's byte for byte, and ``slewtrial_on`` with the case
analysis of ``scan_en`` lifted and no by-name list (setup +19.2 ps, hold
+10.1 ps in the flow's final report, no router violation). Their layouts
were not kept.

Runs 13, G-7 and C0-3 are A0, the grade and C0 synthesized and laid out
again from the mended RTL (record Design repairs), each with the released
pins and the routed ECO stage, and C1-2 is C1's change script on C0-3.
All three ran on 8 threads, G-7 and C0-3 side by side. The layouts of release 1.3
(runs 12, B0-2, G-6, C0-2) are built by the commits of record Releases.

The layout that each release took of each level is listed in record
Releases.

The release run of commit 7bc6408 (record Release 1.3) rebuilt A0's, B0's
and the grade's DEFs of release 1.2 and C0-2's DEF and GDS byte for byte.
C0's row of ``runs/signoff.csv`` was written before it by a recording run of
the checks that give the recorded figures, on C0-2 (``signoff run
signoff/nse_engine_c0.toml --only bench,size,placement,routing,power,slack,
constrained,exceptions,goals,record --record``), committed as 7bc6408.

The release run of commit 52e44f3 (record Release 1.0) rebuilt the DEF of
runs 12 and B0-2 byte for byte, as did the clean-checkout run of commit
3115c37. Run 11 is the clean-checkout build of commit 3e8e8e4, whose DEF and netlist
equal run 10's. Run 12 adds the shift-mode hold repair after the global route
(5 buffers). B0-1 and B0-2 are the B0 change on runs 11 and 12; B0-2 also
takes the rule for R31. Their router DRC counts are those of the change's own
detailed route.

Runs 1 to 3 used an earlier netlist (15,091 flops) and timed the two scan
lockup paths between the clocks, which the functional constraints now bound as
crossings. Runs 4 to 10 used the next netlist (15,118 flops). Figures marked
as not kept were overwritten by the next run before they were copied.

Sign-off runs of parts of the checks are kept in their records, not in this
table: the IR runs at the bump offsets (record IR drop at the bump offsets)
and the power and IR runs over the workload's saturated window, W-A0, W-B0
and W-G6, on release 1.2's layouts of A0, B0 and the grade (record Power and
IR over the saturated window).
