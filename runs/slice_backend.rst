Slice clock tree, routing and ECO
=================================

The run took the placed slice through the clock tree, global and detailed routing, the ECO stage and the
final stage, with ``make route-slice gds-slice abstract-slice``, and then ran sign-off's ``slack``,
``electrical`` and ``clocks`` checks and its layout group on the result. The flow times every mode
(``func``, ``shift``, ``capture``) at every corner in one session, with parasitics estimated up to global
route and extracted from the routed layout after it. The extraction uses the kit's rules with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does.

Results
-------

The figures below are sign-off's, on the last build, which started from the slice netlist synthesized at
07:07 from the present RTL. TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, slow / typ / fast (ns)
     - Hold WNS, slow / typ / fast (ns)
   * - func
     - +0.649 / +1.091 / +1.208
     - +0.296 / +0.170 / +0.057
   * - shift
     - +0.804 / +1.013 / +1.130
     - +0.296 / +0.170 / +0.057
   * - capture
     - +0.804 / +1.013 / +1.130
     - +0.296 / +0.170 / +0.057

The flow's own extraction read +0.662 ns of setup and +0.053 ns of hold. The router left no markers,
global routing ended with 1,305 tracks of overflow against the adjusted capacity (tightest area 103% of
what detailed routing can fill), and the cell area is 309,513 um2 without fill, of which 1,194 hold
buffers take 14,787 um2 (4.8%). Sign-off puts the mean register insertion at 1.52 ns at slow, with a
clock skew of 0.27 ns and a clock slew of 54 ps. The ECO stage found hold at -0.075 ns and added 88
cells.

Causes and fixes
----------------

Global routing put a 0.69 ns wire delay into a trunk of the write-back clock gate's tree, which runs
along the SRAM column, and hold into ``u_store.wb_record`` fell to -0.55 ns at the fast corner. Clock nets
above the leaves now route on Metal4 and Metal5 (``clock_trunk_layers``), and that trunk took 0.12 ns.

At global route one buffer was left driving 0.4 pF with a 2.5 ns slew on the configuration read path
(``u_config.cfg_rdata[26]``, -0.418 ns). The routing stage now repairs design rules, setup and hold on
the global routes before the detailed router runs.

Sign-off's ``electrical`` check failed ``port_buffers``: 44 ports met logic directly, mostly
``seg_data``, where hold repair had put a delay cell beside the port's own loads. The placement stage now
gives every switching port a buffer of its own and sets ``keep_port_buffers`` so that later repairs keep
it.

The SRAM clock pins were first taken off ``clk`` for the tree and put back on the nearest leaf, as the
closing notes advise. The first version picked a leaf behind the write-back clock gate, and the
equivalence check of the routed netlist against the synthesized one found the SRAM clock pins gated. With
ungated leaves only, the nearest were 0.5 to 1.4 mm from the SRAM pins, because the read registers beside
those pins all sit behind clock gates, and setup fell from +0.562 to +0.205 ns. The SRAMs now stay on
``clk`` while the tree is built, and the builder gives them leaves of the register tree that arrive about
0.2 ns before the register mean.

The routed slice once read +0.006 ns of hold at the fast corner, and the ECO stage, which then repaired
only negative slack, did nothing. It now repairs below +0.02 ns (``eco_hold_floor``), since the flow's
extraction and sign-off's differ by a few picoseconds; that run added 80 hold buffers.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - clock trunks on Metal4 and Metal5 (hold at global route, fast)
     - -0.552 ns
     - -0.147 ns
   * - repair on the global routes (setup at global route, slow)
     - -0.418 ns
     - +0.639 ns
   * - a buffer at every port (ports meeting logic)
     - 44
     - 0
   * - SRAMs left on ``clk`` during the tree (setup, flow, slow)
     - +0.205 ns
     - +0.286 ns
   * - ECO below +0.02 ns of hold (hold, flow, fast)
     - +0.006 ns
     - +0.068 ns

Layout checks
-------------

Sign-off's layout group passed on the last build: ``placement``, ``grid``, ``macros``, ``antenna``,
``routing``, ``power`` (6.98 mW in the functional workload) and ``ir`` (0.024% on VDD and 0.027% on VSS,
against 0.3%).

On the earlier builds ``power`` and ``ir`` could not run, because the workload test failed on the final
netlist. The gate simulation then passed the same 5 of its 12 tests on the final netlist as on the
synthesized one and failed the same 7, the workload with the same first error, and the equivalence
checker proved the final netlist equal to the synthesized one with ``scan_en`` held at 0. That proof was
repeated on the last build and passed. Against the slice RTL the same checker finds a difference, at
``u_store.u_word0.u_array/A_DIN`` for the earlier synthesized netlist and at ``evt_data[120]`` for the last
final netlist, so that question lies before the layout.

Not checked
-----------

DRC and LVS were not run on the slice, nor the gate simulation on the last build. The typical-corner
figures rest on the kit's typical SRAM view. The hold margin of 0.1 ns into the SRAMs is a flow setting
only, given as extra hold uncertainty on their clock pins.
