===============================
Birchwood-RDC integration notes
===============================

Birchwood-RDC is a hard macro of about 223,000 placed cells in ASAP7, built
as twelve copies of the tile ``rdc_tile`` under the top ``rdc_top``. The SoC
places ``rdc_top`` as one block beside the analog front end of the four
readers, feeds it the ADC words, the core clock and the AXI4-Lite bus, and
takes the equalized samples to the detector. The function and the cycle
relations are given in *Birchwood-RDC specification* and *Birchwood-RDC ports
and registers*. This note covers what the SoC's floorplan, clocks, power grid
and sign-off must provide. The macro comes in two speed grades built from one
RTL: the standard grade at 1.47 GHz and the fast grade at 1.6 GHz, whose
outline, pins, obstructions and function are the same, so the SoC can place
either in the same hole (see `Fast grade`_). Figures are the standard grade's
unless a section says otherwise, and come from the release run S15 of release
1.6, or from timing sessions on its final databases.

Outline
=======

The macro is an L: a rectangle with its south-east corner notched out for the
analog front end (ADC, VGA and phase interpolator), which sits beside the
preamp bumps. Coordinates are in um from the macro's south-west corner.

=====================================  ==============================================
item                                   value
=====================================  ==============================================
bounding rectangle (LEF ``SIZE``)      394.794 x 198.720 um (78,453.5 um2)
notch                                  x 207.900 to 394.794, y 0 to 83.700 (186.894 x 83.700 um)
L, rectangle less notch                62,810.4 um2
ADC, VGA and coarse code pins          on the notch's two inner edges
``clk`` pin                            notch north edge, x 208.9, 1 um east of the inner corner
clearance from the notch's edges       half of each layer's minimum spacing (see below)
detector bus                           north edge
AXI4-Lite, resets and scan             west edge
routing layers used                    M1 to M7 for signals, M8 and M9 for the supply
=====================================  ==============================================

The kit's technology LEF has no overlap layer, so the L cannot be given as an
overlap polygon. The hand-off LEF gives it instead by its obstructions. Every
obstruction that would cover the whole macro is cut into the two rectangles
of the L less a band along the notch's two inner edges (for M5, x 0 to
394.794 with y 83.712 to 198.72, and x 0 to 207.888 with y 0 to 83.712), so no
layer is obstructed in the notch or in that band. The SoC must keep this in mind
in two places. Most placers treat a macro's whole ``SIZE`` as blocked and
flag a second macro that overlaps it, so the analog front end must be placed
in the notch by hand, with that overlap waived or with the L entered as an
overlap shape in the SoC's own technology. The SoC's router may then use
every layer in the notch, and the rest of the macro is closed on M1 to M9
except for a slot at each signal pin (see `Reaching the pins`_).

Along the notch's two inner edges every shape of the block keeps half of its
layer's minimum spacing from the edge, so the front end must keep the other
half on its side for the two to be clean side by side:

=============================  ====================
layers                         clearance from edge
=============================  ====================
M1, M2, M3, V0 to V3           9 nm
M4, M5                         12 nm
M6, M7                         16 nm
V4, V5                         17 nm
M8, M9                         20 nm
V6, V7                         23 nm
V8                             29 nm
well, implants, cell layers    54 nm
=============================  ====================

The notch pins stand back from the edge by the same 12 nm (M4 on the west
edge, M5 on the north edge), so a wire of the SoC crosses that band to reach
them. End-of-line and wide-metal rules of the front end's own shapes are not
covered by the clearance above.

Pins
====

Every signal pin is on M4 on the west edge and on the notch's west edge, and
on M5 on the north edge and on the notch's north edge. The notch pins stand
12 nm back from the notch's edges (see `Outline`_). The port delays below
are the ones the block was signed off with. Each counts from the mean clock
arrival at the block's registers, not from the clock pin, so the SoC's
registers must meet them against that arrival (see `Clocks`_).

======================================  ================  =========================  ==========================
ports                                   edge              external delay             assumed driver or load
======================================  ================  =========================  ==========================
``adc_data`` (72)                       notch, inner      240 ps input, hold 0       BUFx2
``vga_code`` (32), ``pi_coarse`` (28)   notch, inner      270 ps output, hold 0      5 fF
``det_data``, ``det_valid``,            north             340 ps output, hold 0      5 fF
``det_sync``, ``det_sync_phase``
``s_axi_*``                             west              680 ps (half of            BUFx2 inputs, 5 fF outputs
                                                          ``axi_clk``), hold 0
``rst_n``                               west              340 ps input, hold 0       BUFx2
``s_axi_aresetn``                       west              680 ps input, hold 0       BUFx2
``scan_in``, ``scan_out``, ``scan_en``  west              see `Scan`_                BUFx2 inputs, 5 fF outputs
``clk``, ``axi_clk``                    notch, west       clocks                     BUFx4
======================================  ================  =========================  ==========================

Readers 0 and 1 (actuator 0) have their ADC, VGA and coarse code pins on the
notch's north edge, reader 1 next to the inner corner and reader 0 under its
tiles. Readers 2 and 3 (actuator 1) use the notch's west edge, reader 3 above
reader 2. The ADC's retiming flops are expected to abut the block, which is
why 240 ps of the 680 ps period go outside it.

Reaching the pins
-----------------

Every signal pin is 24 nm wide and 192 nm deep, on a track of its layer, and
reaches in from its edge. The LEF's obstruction on the pin's layer has a slot
at each pin. The slot runs from the edge of the outline (the die's edge, or
the notch's edge for a notch pin) to 72 nm past the pin's inner end, and it is
72 nm wider than the pin on both sides. The SoC's router takes the obstruction
as wide metal, and the kit asks 72 nm between wide metal and any wire on M4
and M5, so a wire of minimum width can come in on the pin's track and land on
the pin, or drop a via onto it, with that spacing to the obstruction on every
side. The layers above and below the pin stay closed. For example, ``adc_data[0]``
is on M5 at x 306.912 to 306.936 and y 83.712 to 83.904, and its slot is x
306.840 to 307.008 from the notch's north edge (y 83.700) up to y 83.976.

=============  =====  ====  ==========================================
edge           layer  pins  slot
=============  =====  ====  ==========================================
west           M4     158   x 0 to 0.264, pin's y widened by 72 nm
north          M5     112   y 198.456 to 198.720, pin's x widened by 72 nm
notch, north   M5     67    y 83.700 to 83.976, pin's x widened by 72 nm
notch, west    M4     66    x 207.624 to 207.900, pin's y widened by 72 nm
=============  =====  ====  ==========================================

Inside the block, routing blockages on the pin's layer close each slot on its
three inner sides, 72 nm from the pin. The block's router keeps the same
spacing from them, so no wire of another net lies in a slot, and the pin's own
net leaves the pin through a via. ``make handoff-check-lef`` fails on a pin
that an obstruction of its layer covers or touches, on a slot that an
obstruction enters, and on a shape of the GDS in a slot that does not touch its
pin. The supply pins are the M9 straps (see `Power`_), which are reached from
above and have no slots.

Clocks
======

``clk`` (680 ps, 1.47 GHz; 625 ps in the fast grade) enters on the notch's
north edge at the inner corner. ``axi_clk`` is ``clk`` divided by two in the SoC, with its rising edges
on every other rising edge of ``clk``, and enters on the west edge beside the
AXI4-Lite pins. The block times the AXI interface and its register file
against each other at that phase, with no exception, so the SoC must deliver
both clocks from one source and hold the skew between the two pins.

The insertion delays below are the mean clock arrival at the top's registers,
from the final database with the flow's extraction, one corner at a time, with
the BUFx4 driver that the constraints put on each clock pin (an ideal edge at
the pin gives 3 to 8 ps less at the top). The tiles' flops are balanced to the
same arrival: each tile pin gets the clock early by the tile's own insertion
delay.

======  ==================  ==================  ==================  ==================
corner  ``clk``, standard   ``axi_clk``,        ``clk``, fast       ``axi_clk``, fast
                            standard
======  ==================  ==================  ==================  ==================
SS      358.6 ps            367.5 ps            348.9 ps            340.2 ps
TT      265.3 ps            266.2 ps            257.7 ps            246.1 ps
FF      211.8 ps            206.8 ps            205.7 ps            191.0 ps
======  ==================  ==================  ==================  ==================

The SoC may deliver ``axi_clk`` up to 20 ps before or after ``clk`` at the
pins, at every corner. Every signal from the AXI interface goes into a row of
``clk`` flops beside it before it reaches the register file and the readers,
so the paths between the two clocks are short, and the layout keeps 20 ps
more setup and hold on them than the constraints ask for. With ``axi_clk``
arriving d ps after ``clk``, the paths from ``axi_clk`` lose d of setup and
gain d of hold, and the paths back the other way round, so each corner gives
a window for d (``make clock-alignment``, flow extraction of run S15):

=====  ======  ======================  ======================  ====================
grade  corner  axi_clk to clk          clk to axi_clk          window for d
               setup / hold            setup / hold
=====  ======  ======================  ======================  ====================
std    SS      349.68 / 125.63 ps      35.78 / 75.31 ps        -35.8 to +75.3 ps
std    TT      450.96 / 75.98 ps       114.20 / 58.84 ps       -76.0 to +58.8 ps
std    FF      505.74 / 47.70 ps       153.69 / 49.26 ps       -47.7 to +49.3 ps
fast   SS      261.26 / 119.03 ps      31.17 / 81.15 ps        -31.2 to +81.2 ps
fast   TT      372.75 / 76.73 ps       92.47 / 58.71 ps        -76.7 to +58.7 ps
fast   FF      436.30 / 51.64 ps       127.39 / 50.05 ps       -51.6 to +50.1 ps
=====  ======  ======================  ======================  ====================

Over the three corners ``axi_clk`` may arrive from 35.8 ps before to 49.3 ps
after ``clk`` in the standard grade, and from 31.2 ps before to 50.1 ps after
it in the fast grade. On sign-off's own extraction (``make
clock-alignment-signoff``) the windows are -32.4 to +52.7 ps in the standard
grade (SS -32.4 to +80.6, TT -70.1 to +63.2, FF -42.4 to +52.7 ps) and -28.3
to +52.6 ps in the fast grade (SS -28.3 to +84.1, TT -69.5 to +61.7, FF -46.2
to +52.6 ps). Each reader's
read-stage register stands in the AXI column beside the slave, with its own
clock tree 25 ps after the others, so the long wire from the reader lies in
the ``clk`` to ``clk`` cycle into it and the crossing to the slave is short;
the early side is set by the setup of that crossing at SS. How the window
was opened from release 1.0's 51 ps early to 4 ps late is recorded in
``runs/top_clock_alignment.rst``.

The port delays of `Pins`_ count from the mean register arrival of their
clock, which is the clock pin's edge plus the insertion delay above. The SoC's
own timing of a path into or out of the block must see the block's edge that
late, and the Liberty views already carry it in their arcs.

In ``shift`` mode both clock pins are driven at 200 MHz with their rising edges
together.

Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI interface. Both
are active low and synchronous to their own clocks, and each acts on its own
domain alone. ``rst_n`` must stay low for at least 16 ``clk`` cycles. Every
flop is a scan flop without a reset pin, so the resets act through the data
inputs and need the clocks running. A core reset returns the datapath, the
loops, the actuator control and the registers to their reset values, and the
AXI interface accepts no transfer while it lasts. An AXI reset returns only
the interface to idle, and BVALID and RVALID are low from the first
``axi_clk`` edge that samples ``s_axi_aresetn`` low. Which transfer each interface accepts first after each
reset, and what happens to a transfer that a reset cuts, are given in
*Birchwood-RDC ports and registers* (sections Reset values and AXI4-Lite
transfers). After a core reset both actuators run, and ``det_valid`` rises 33
edges after the edge on which the core logic leaves reset.

Scan
====

Every flop is a scan flop, and the block has 21 chains between ``scan_in[i]``
and ``scan_out[i]`` on the west edge, with ``scan_en`` beside them. Shift runs
at 200 MHz on both clock pins with ``scan_en`` high, which also holds every
clock gate of both levels open through its test enable, so the readers of a
stopped actuator shift too. With ``scan_en`` low the chains carry nothing,
and the functional constraints time the block with ``scan_en`` held at 0.

==========  ==========================================  ========  ======
chains      flops                                       clock     length
==========  ==========================================  ========  ======
0 to 15     chain c (0 to 3) of reader R's three tiles  ``clk``   1,830 or 1,833
            (i = 4R + c), tile p0 first
16 to 19    the top's core-domain flops                 ``clk``   1,178
20          the AXI interface's flops                   axi_clk   140
==========  ==========================================  ========  ======

A tile's four chains hold 610, 611, 610 and 611 flops, so the chains with even
c are 1,830 flops long and those with odd c 1,833. The kit's scan flop has
only an inverted output, and a chain through an odd count of them returns its
pattern inverted: the chains with odd c do, and every other chain returns it
true. No chain mixes the two clocks. The shift constraints give every scan and
functional port 1,000 ps of the 5,000 ps shift period at either end.

Power
=====

The block has one supply, VDD at 0.63 V at SS, and ground VSS. It owns M7 to
M9 over its whole L, with a mesh of 1.6 um straps on M8 and M9 at a pitch of
8.64 um for each net. The M9 straps are the supply pins: 45 on VDD and 46 on
VSS, running north and south, reached from above. The SoC must connect every
one of them, because the drop figures below assume each M9 pin shape to be an
ideal source over its whole length. Inside, M7 straps join the mesh to the
top's rows and to the tiles' M6 supply pins (15 on each net in every tile).

=============================  ===========  ==============  ==============
figure                         limit        standard        fast
=============================  ===========  ==============  ==============
static drop in the tile        0.8%         0.36%           0.44%
static drop in the top         1.2%         0.68%           0.72%
power at the workload, TT      157.7 and    149.6 mW        165.9 mW
                               171.6 mW
=============================  ===========  ==============  ==============

The specification's 2% limit is shared between the levels because their drops
add. The figures are those of run S15 and rest on the ideal feed above. Fed
from bumps, the top's own drop will be higher by the resistance from each
bump to the M9 straps, which depends on the SoC's bump plan and is not known
here, so the SoC's power analysis must take the block's current at its own
bump positions. The power figure counts each of the twelve tiles with the
power of its own sign-off run, with activity from the sustained workload run
without cell delays, so glitches are not counted. The top's drop counts the
tiles' current too: a top run without a tile run for the tile's GDS in the
build counts the tiles at 0 mW and reads lower (release 1.3's top read 0.61%
that way and 0.66% with the tiles, ``runs/top_ir_drop.rst``).

Fast grade
==========

The fast macro is the same function in the same L at 1.6 GHz, for a drive
whose ADC delivers 4.8 GS/s. Its LEF equals the standard grade's in size,
notch, every pin's layer and shapes and every obstruction (``make
check-dropin`` compares the two), so the SoC swaps one macro for the other
without touching its floorplan, routing or grid. What changes is timing and
power:

=================================  =======================  =======================
item                               standard grade           fast grade
=================================  =======================  =======================
``clk``                            680 ps (1.47 GHz)        625 ps (1.6 GHz)
``axi_clk``                        1,360 ps                 1,250 ps (800 MHz),
                                                            ``clk`` divided by two
scan shift                         5 ns on both clocks      5 ns on both clocks
port budgets (ADC, VGA and         240, 270, 340 ps         the same picoseconds
coarse code, detector)
AXI4-Lite budgets                  680 ps                   625 ps, half of the period
clock-pin window at SS, TT, FF     -35.8 to +49.3 ps        -31.2 to +50.1 ps
power at the workload, TT          149.6 mW                 165.9 mW
Liberty views, hand-off set        ``views/``,              ``views/1600/``,
                                   ``build/handoff/``       ``build/handoff_1600/``
=================================  =======================  =======================

The neighbours' delays don't scale with the block's clock, so the port
budgets keep their picoseconds and the block's share of each cycle shrinks by
55 ps. The SoC must therefore deliver the same input arrivals and take the
same output delays as for the standard grade, against a shorter period. The
clock-pin window holds 20 ps on each side at every corner in both grades; the
early side is the narrower (36 ps standard and 31 ps fast, at SS). The fast macro's
hand-off set is built by ``make GRADE=1600 handoff`` and checked by ``make
GRADE=1600 handoff-check``, and its views are committed under
``views/1600/``. Its supply, pins and IR figures follow `Power`_, with the
fast grade's figures in the table there.

Hand-off views
==============

``make handoff`` collects the views of both levels from the final databases
under ``build/handoff/rdc_tile/`` and ``build/handoff/rdc_top/``, and
``make handoff-check`` holds each to the database it came from. The SoC needs
the top's set. The tile's set is what the top was built and timed with.

==============================  ======================================  ==========================================
view                            written by                              checked against
==============================  ======================================  ==========================================
GDS (``rdc_top.gds``)           the GDS merge of the final DEF with     sign-off's DRC and LVS (run S15)
                                the kit's and the tile's GDS
LEF (``rdc_top.lef``)           the router's abstract, its              the final DEF and the GDS: pins, outline,
                                obstructions cut to the L less the      obstructions, notch and its clearance,
                                notch's clearance band, with a slot     pin slots (``handoff-check-lef``), and the
                                at each signal pin                      committed copy in ``views/`` (sign-off
                                                                        ``rebuilt``)
Liberty at SS, TT and FF        the router's timer, one corner a        the routed database's own timing of every
(``rdc_top_SS.lib`` and so on)  session, from the SDC without driving   arc, one corner a session
                                cells, gates with one net on two        (``handoff-check-liberty``), and the
                                inputs timed input by input             committed copies (sign-off ``rebuilt``)
netlist with scan               the final database                      the RTL by the equivalence check
(``rdc_top.v``)                                                         (``make equiv-top``), and the scan shift
                                                                        (``check-scan-top``)
SPEF (``rdc_top.spef``)         the flow's extraction                   read by every timing session above
SDC, one a mode and corner      from the final database, with the       slack with the project's SDC, every port
(``rdc_top_func_SS.sdc`` and    register that the budgets count from    at the file's corner
so on)                          at that corner named in the file        (``handoff-check-sdc``)
scan chains                     traced from the final netlist           ``check-scan-top``
(``rdc_top_chains.txt``)
==============================  ======================================  ==========================================

The results are recorded in ``runs/handoff_views.rst``. On the build of
release run S15 the LEF and the stand-alone SDCs (every port slack equal to
the project's SDC) pass at both levels of both grades, and the Liberty views'
every arc agrees with the routed timing within 1% or 0.5 ps but for two
setup arcs of the fast top at SS: ``s_axi_araddr[11]`` rising and
``s_axi_araddr[8]`` falling ask 0.54 and 0.53 ps more setup than the routed
timing, so the views are that much pessimistic there.

Release 1.4's top was release 1.3's with the AXI slave's ordering change made
in metal. Release 1.5 takes that change into the RTL and lays out both grades
anew, so every view comes from the release's own databases, and no netlist,
GDS or SPEF is committed: ``make handoff`` builds them.

Each output pin of the views carries the wire inside the block as its
capacitance (up to 4.6 fF, on ``pi_coarse[11]``), and its delay tables count
that capacitance in their load. A timer must therefore add the pin's own
capacitance to the net's load, as OpenSTA does, or it reads those outputs
early by up to 13 ps at SS.

The top's views time a gate with one net on two inputs input by input, as
sign-off does. On such a gate both inputs switch together, and at SS that is
about 8 ps slower to rise and 9 ps faster to fall than either input alone, so
the views are optimistic there by that much on the paths through the 1,008
gates of the top that keep a shared input. The block's own layout was
repaired against the pessimistic side (``runs/liberty_shared_input``).

The stand-alone SDC names a register pin inside the block, so it serves the
block's own netlist and SPEF. The SoC's own timing of the macro uses the
Liberty views. There is one SDC for each mode and corner (``rdc_top_func_SS.sdc``
to ``rdc_top_shift_FF.sdc``): the budgets count from the mean clock arrival
at the block's registers, and the register nearest that mean is not the same
at SS, TT and FF. Behind the tile's clock gates no one register, nor a buffer
of the tree, follows the mean within 0.5 ps at all three corners, so each
corner's file names its own register and its budgets equal the project's.
