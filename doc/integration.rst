Integration notes
=================

``make views`` writes the hand-off views of the layout that sign-off reads
(the flow variant ``patch``) into ``build/views``, with ``MANIFEST`` listing
each file with its SHA-256 and size. ``scripts/views.py`` writes them and
stops with status 2 when one cannot be made; ``flow/scripts/views.tcl`` is its
timing session. At the end the LEF abstract and the nine models are read
back in one OpenROAD session, and each model must list the same signal pins
as the abstract (bus bits by name; the models also list VDD and VSS as pins).
``make views-bad`` shows the script refusing a results folder without a
layout and a model with one pin taken out.

========================================= =====================================================
file                                      contents
========================================= =====================================================
``xgtc_ds.gds``                           the layout, SRAM macros and fill cells included
``xgtc_ds.lef``                           abstract: outline, pins, and an obstruction over the
                                          whole outline on each layer that the block uses
                                          (Metal1 to TopMetal1)
``xgtc_ds.v``                             the routed netlist, without supply pins and fill cells
``xgtc_ds.<corner>.spef``                 sign-off's extraction at the slow, typical and fast
                                          corners
``xgtc_ds_<mode>_<corner>.lib``           timing model of each mode (func, shift, capture) at
                                          each corner
``xgtc_ds_<mode>_<corner>.sdc``           the mode's constraints as sign-off reads them, with
                                          the port budgets resolved at that corner
``constraints/``                          the constraints' sources, with the reason of each
                                          exception (see :doc:`constraints`)
========================================= =====================================================

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty and extraction loaded: with several
corners in one session, a fast model can take the slow corner's
clock-to-output and hide hold misses at the top. The clocks are propagated
through the block's own tree, so the arcs include its insertion delay.

The models time the block from its clock ports: an input's setup and hold
constraints and an output's clock-to-output include the block's own clock
tree (about 2.7 ns at the slow corner), so that ``phy_ready``, for example,
needs up to 1.98 ns of hold after ``line_clk`` at the port in the func model at the
slow corner.

The mode's constraints are read without their ``set_driving_cell``
(``sg13g2_buf_4`` at every input): the model would otherwise count that
driver into every input arc. The chip applies its own drivers to the input
pin capacitances that the model gives. The written SDC files keep the driving
cell, as sign-off reads the constraints.

The port budgets count from the mean clock arrival at the registers once the
tree is built (:doc:`constraints`); the constraint sources compute that
arrival with the sign-off command's helper (``/opt/signoff/sdc.tcl``), which a
tool without it cannot read. The written SDC files hold the resulting numbers
and need no helper.

Not in the views
----------------

No power intent file: the block has one supply pair (VDD, VSS) on its own
grid, and the LEF shows its pins. No noise or power model. The timing models
are as good as the cell and SRAM Liberty that they come from: the flow and
sign-off read the ORFS platform's copy of the cell Liberty (revision 0.1.3).
