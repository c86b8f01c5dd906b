Flow checks on bad inputs
=========================

The flow stops after global placement on an unconstrained endpoint, a
constraint that matches nothing, an illegal register file placement or an
unconnected supply (``flow/check_setup.tcl``, ``flow/check_supply.tcl`` and
the query checks of ``flow/oshogbo_rtm.sdc``). Each was seen to stop the
flow once on a bad input:

=====================================  ==========================================
Bad input                              What stopped
=====================================  ==========================================
Constraint query matching nothing      synthesis, on the flow SDC's own check
VSS strap left unconnected             ``PSM-0069`` at the power grid stage
Reset and scan enable unconstrained    ``FLW-0731`` from check_setup
Register file turned to R180           ``FLW-0733`` from the macro check
=====================================  ==========================================

The last case is ``tests/cases/macro_orientation_fault.tcl``, run on the
placement of ``gearbox_timing.rst``::

   fault: u_decoder.u_codeword_buffer.g_bank\[0\].u_high.u_macro turned to R180
   check_setup: clean
   [ERROR FLW-0733] macros: u_decoder.u_codeword_buffer.g_bank\[0\].u_high.u_macro is in R180, not R0 or MY

The unfixed, outside-the-core, keep-out and overlap cases of the macro check
(``FLW-0732``, ``0734`` to ``0736``) were later seen to fail on
``tests/cases/macro_placement_fault.tcl``, with the failure lines in the run
record Reset sweeps and checks on bad inputs.
``scripts/check_floorplan`` was seen to fail on a register file moved into
the keep-out and a TX pin moved to the north edge, and on a scan chain that
ended on a synchronizer's first stage (``first_full_placement.rst``).
