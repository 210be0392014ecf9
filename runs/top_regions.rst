=========================================
Top: regions and the legalizer (P1a, P1b)
=========================================

Run P1a ended at -2,847 ps, with legalization moving cells by up to 433 um.
The placer and the legalizer keep every cell that belongs to no region out of
all regions, and the spine is covered by the reader regions. Timing-driven
global placement added buffers of its own, which belonged to no region and
were parked in the only free rows (the detector band), and repair buffers
were then pulled back to their drivers' regions.

Run P1b made three changes. Global placement no longer adds buffers (net
weights only). Before every legalization a cell without a region joins the
region it stands in, or else the region of most of its neighbours.
Synthesis keeps the reader's border and writes names with the module's path,
so that logic shared across the border lands in its reader's region. The
largest legalization move fell to 0.8 um.

::

   before: ... u_reader_r0.u_timing_loop.phase_acc_loop[6] to ... freq[6], with slack -2852.410
   after:  ... u_axi_slave.write_addr[10] to u_reader_r0.u_lms_update.master[11][2], with slack -680.784

=======  ===========  ===============  ==================
run      WNS ps       TNS ps           largest move um
=======  ===========  ===============  ==================
P1a      -2,847       -3,354,931       433
P1b      -681         -322,321         0.8
=======  ===========  ===============  ==================

Both runs used a stand-in tile outline of 52 by 95 um from the plan, before
the tile's own views existed.

Region use in run P3
====================

The placed top of run P3 (the tile's own views, 43.4 by 77.2 um) filled its
regions as below, from the flow's region report. The spine's west end holds
R2 and R3, and R1 and R3 split their shared stretch by height, so the
western regions run fuller than reader 0's at the east end.

============================  ======  ===============  ================  =====
region                        cells   cell area um2    region area um2   use
============================  ======  ===============  ================  =====
reader_r0                     4,351   706.0            2,637.0           26.8%
reader_r1                     4,768   750.5            1,772.0           42.4%
reader_r2                     4,238   702.4            1,329.0           52.9%
reader_r3                     4,718   745.1            1,329.0           56.1%
axi_column                    2,512   365.3            1,258.5           29.0%
ports_actuator1 (column c)    211     35.1             500.4             7.0%
detector_r0 to detector_r3    85-88   14 each          252.8 each        5.5%
============================  ======  ===============  ================  =====
