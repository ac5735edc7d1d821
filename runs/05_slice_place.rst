Slice placement timing
======================

The slice was placed at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV and
25 ps of setup uncertainty, scan flops in and clock gates inferred. The first
trial, on the RTL of the first synthesis at 64 entries, missed by 401 ps
(TNS -761 ns). Two causes dominated the paths:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_merge_tags.line_after[76][2]$_SDFF_PP0_
           -300.05   slack (VIOLATED)
   Startpoint: u_merge_data.exec_step[1]$_SDFFE_PP0P_
   Endpoint: u_ingress.wdat_ready$_SDFF_PP0_
           -400.78   slack (VIOLATED)

The reset port drove about 19,000 synchronous resets after its 500 ps input
delay, and the merge side's ready outputs came through the data path's
sequencing logic. The slice now registers rst_n in one flop that drives the
internal reset, the ready outputs have their own registers, and the issue
side's wide picks were split into registered stages. After that the worst
placed path was a BIST compare inside the SRAM wrapper (-148 ps), now split
over two cycles, and an unbuffered fail flag (-113 ps) that placement left to
repair, which the placement stage did not yet run.

The placement stage now runs repair_design and repair_timing after global
placement and again after legalization.

===================================== ============ ============ ==========
run                                   WNS (ps)     TNS (ps)     cells
===================================== ============ ============ ==========
64 entries, first RTL, no repair      -400.8       -761,103     79,098
44 entries, before repair             -113.1       -186         66,054
44 entries, after repair              +23.9        0            66,201
===================================== ============ ============ ==========

Utilization of the L at placement was 46.4 %, SLVT cells 3.1 %.
