Hand-off views and their plain timing
=====================================

``scripts/handoff`` builds the hand-off views of a routed block into
``build/handoff/``, and ``scripts/handoff_check`` times the written netlist,
SPEF and SDC in plain OpenSTA sessions, one for each mode and corner, and
compares the worst setup and hold slack with the sign-off command's
``report.json`` within 2 ps. ``make signoff`` runs both after the sign-off
run.

The views were built on the rebuilt third pass's routed block before its ECO
(``base/6_final.odb``, commit c35391c), because no final block of the
current flow exists yet. The sign-off figures for the comparison come from
``signoff run --only timing -D results=.../base`` on the same block, which
fails hold and slew there as that block did before its ECO.

=====  ======  =====================  ====================
Mode   Corner  Setup, STA / sign-off  Hold, STA / sign-off
=====  ======  =====================  ====================
func   SS      1.45 / 1.45 ps         -0.39 / -0.39 ps
func   TT      242.91 / 242.91 ps     -17.57 / -17.57 ps
func   FF      372.10 / 372.10 ps     -26.74 / -26.74 ps
shift  SS      550.91 / 550.91 ps     -0.39 / -0.39 ps
shift  TT      664.70 / 664.70 ps     -17.57 / -17.57 ps
shift  FF      725.72 / 725.72 ps     -26.74 / -26.74 ps
=====  ======  =====================  ====================

Every figure agrees to 0.005 ps. The first shift SDC held ``scan_en`` at its
port, and OpenSTA then passes no rising edge through the thirteen clock gates
whose test enables follow it, so 3,016 register clock pins had no clock and
shift hold read +7.85 ps at SS and -1.37 ps at FF against -0.39 and -26.74
ps. The written shift SDC now holds ``scan_en`` at 1 on its 8,166 flop loads
and leaves the gates' test enables free, and ``handoff_sta.tcl`` stops when a
register clock pin gets no rising edge (seen to stop on the first SDC).

The comparison was seen to fail on ``tests/cases/handoff_sta_figures.txt``
against ``tests/cases/handoff_signoff_report.json``: one figure that is not a
number, one that is missing, and the two unfixed shift hold figures, 8.24 and
25.37 ps apart.

Views
-----

- LEF: ``write_abstract_lef -bloat_occupied_layers``, 244.08 x 122.04 um,
  132 signal pins on M4 (west and east) and 127 on M5 (north and south),
  VDD and VSS on M7 only (23 straps each), obstructions on M1 to M7 with the
  keep-out left open. It carries no antenna data.
- Liberty: ``func`` at SS and FF and ``shift`` at SS, each in its own session
  with that corner's SPEF and propagated clocks, without the constraints'
  ``set_driving_cell``. core_clk's clock-tree arc at SS is 338.2 ps on this
  block, against 368.8 ps with the constraints' BUFx4 driver. VDD and VSS are
  plain input pins with no ``pg_pin``, and the cell area is the standard-cell
  area, not the outline.
- SPEF: one extraction, written for SS, TT and FF, since the kit has one RC
  set.
- SDC: ``write_sdc`` of each mode as the sign-off command reads it, checked
  for SDC commands alone (no ``source``, project procedure or tool path).
- Netlist and GDS: the block's scan-inserted netlist and GDS.

The views took 14 minutes and 3.3 GB, the check 2 minutes. Nothing here was
run on a final (swap) block, and the SDC files were loaded only in OpenSTA
and OpenROAD.

The release-candidate run built the views from its final (swap) block and
timed them the same way: all twelve figures agree within 0.01 ps (run record
Release-candidate run, Hand-off views).
