====================================
ECOs that the layout no longer needs
====================================

Each folder keeps the scripts and patches of an ECO that a later layout made
unnecessary, as they stood at the commit where they run. Neither ``make`` nor
CI reads them here, and they are not kept working against this tree: to run
one, check out its commit, whose ``make signoff`` builds and signs it off.

``release_1.4/``
   The metal-only ECO of release 1.4 (AXI4-Lite read and write ordering) on
   release 1.3's routed top, from commit ``4d0dea7``: the RTL patch and its
   changed points (``eco/``), the layout scripts and the picture
   (``flow/rdc_top/``), and the ECO's sign-off configuration
   (``signoff/rdc_top_eco.toml``). Its netlist comparison and checks are in
   ``tools/release_1.4/``. The record is ``runs/metal_eco.rst``. Release 1.5
   took the change into the RTL, and every later layout is built from it.
