Unconstrained reset and scan enable endpoints
=============================================

The first global placement that got through the placer stopped in the
flow's own check after global placement::

   Warning: There are 5 input ports missing set_input_delay.
     core_rst_n
     ...
   Warning: There are 3072 unconstrained endpoints.
     u_core_reset.stage[0]$_DFF_P_/D
     u_config_sync.acknowledge$_SDFFE_PP0P_/SE
     ...
   [ERROR FLW-0731] check_setup: the constraints leave problems

The raw resets and, in the flow's SDC, ``scan_en`` had only a
``set_max_delay`` from the port. OpenSTA gives a port without an input delay
no arrival, so the bound had nothing to time, and every reset synchronizer
input and every SE pin stayed unconstrained.

Each reset port now has a zero input delay on its own domain's clock, and
``scan_en`` one on core_clk in the flow's SDC. The ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold`` that follow still replace
the clocked check, so the ports stay asynchronous.

==========================================  ========  =====
Figure                                      Before    After
==========================================  ========  =====
Input ports without an input delay          5         0
Unconstrained endpoints                     3,072     0
==========================================  ========  =====

The run used the development netlist. Whether sign-off's crossing check
reads the zero input delay as intended was not run.
