==========================================
make signoff from a clean checkout of A0
==========================================

``make signoff`` ran in a fresh clone of commit 3e8e8e4, with ``build/`` a link
to an empty folder and 8 threads throughout (synthesis, the flow and the
sign-off command). It rebuilt synthesis, scan, floorplan, power grid,
placement, spare cells, clock trees, routing and the GDS, then ran the sign-off
command on ``signoff/nse_engine.toml`` and the own checks, in 2,661 s of wall
time (44 minutes, the sign-off command about 40 of them, with other jobs on the
machine). It gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 589 s
   PASS  drc          3 of 3 items passed, 2173 s
           note: the deck ran on 95 of the die's 475 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS nse_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   rc=0 wall=2661

The die area goal (at most 44,950 um2) measured 44,945 um2. The rebuilt
layout is the same as layout run 10 at the same thread count: the final DEF and
netlist have the same checksums (``5002e819...`` and ``c3ad0542...``), and so
did a second build of the same commit in another clone. The verdict lines are in
``runs/excerpts/signoff_a0_clean_checkout.txt``.

Hold by class
=============

The worst hold slack of the run, +7.5 ps at the fast corner, is in the shift
mode. ``scripts/hold_endpoints.tcl`` times the routed netlist with the fast
corner's extracted parasitics (those of the sign-off run), one mode at a time,
and gives the worst endpoints and the worst path of each class. It reproduced
sign-off's worst path in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Class (fast corner)
     - func
     - shift
     - Worst path
   * - Clock crossings
     - not timed
     - +7.5 ps
     - ``u_config_cdc.request`` to its synchronizer's first stage (+7.9 ps for
       the snapshot request)
   * - Scan shift, flop to flop (SI)
     - +9.5 ps
     - +9.5 ps
     - ``g_lane[3].u_lane.point_z_3[3]`` to ``point_y_3[14]``; the twenty worst
       functional endpoints lie between +9.5 and +11.1 ps, all of this class
   * - SRAM input pins
     - +16.2 ps
     - +16.2 ps
     - ``u_loader.load_wdata[59]`` to ``u_node_bank0.u_macro/wd_in[59]``
   * - SRAM outputs into flops
     - +193.8 ps
     - +209.2 ps
     - stack and bank read data into the lanes
   * - Input ports (SDC budgets)
     - +13.9 ps
     - +11.7 ps
     - ``ahb_haddr[11]`` to ``u_regport.data_word[9]``
   * - Output ports (SDC budgets)
     - +62.2 ps
     - +64.5 ps
     - ``ahb_hreadyout``

Port figures use the constraints' own budgets; sign-off judges the ports
against the specification's budgets with its own drivers and loads. The SRAM
figures rest on typical-only macro views and are estimates.

The crossings had a cause that the flow could fix. The functional constraints
make the two clocks asynchronous, so the flow's hold repair, which read only
those, never saw the paths between them. The shift mode clocks both from one
tester edge and times them. A second hold repair after the global route's own,
with the shift mode loaded beside the functional one and only where the 10 ps
margin is missed (``flow/global_route_post.tcl``), added 5 buffers and kept the
name and size of every other cell. Three placements of that repair were tried
in a clone (after the clock tree's repair: 8 buffers, but the global route's
repair then renamed 40 cells and resized 2,453; after the global route for every
endpoint: 67 buffers and 48 cells resized; after the global route for missed
endpoints only: 5 buffers, kept).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Fast corner
     - Before
     - After
   * - Worst hold, shift
     - +7.5 ps
     - +9.5 ps
   * - Configuration and snapshot requests, shift
     - +7.5 / +7.9 ps
     - +20.8 / +20.4 ps
   * - Worst hold, func
     - +9.5 ps
     - +9.5 ps
   * - Worst setup, func (slow corner)
     - +58.7 ps
     - +58.8 ps
   * - Cells added
     -
     - 5

The scan-shift paths stay at +9.5 to +11 ps at sign-off against the flow's
10 ps margin on its estimated parasitics; the extraction of the routed wires
moves them by up to half a picosecond. No uncertainty, derate or margin was
lowered.
