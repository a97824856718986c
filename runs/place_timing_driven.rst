Placement with timing drive and setup repair, one lane
======================================================

The RTL had moved to one lane by default (36,725 cells from synthesis, 5,583 flops). This
run turned on timing-driven global placement and added a setup repair after detailed
placement (``repair_timing -setup``, then legalization and ``global_connect``), to see how
far placement alone takes the paths of the first run.

Results
-------

=====  ==============  ========  ==============
Mode   Setup WNS (ns)  TNS (ns)  Hold WNS (ns)
=====  ==============  ========  ==============
func   +0.553          0.000     -0.700
mbist  +0.553          0.000     -0.700
shift  +3.807          0.000     -0.700
=====  ==============  ========  ==============

Hold is read with ideal clocks and the SRAMs' large input hold, so it says nothing before
the tree. Cell utilization was 0.493 (677,486 um2).

Timing-driven placement took 682 s against 128 s without, most of it in its own
``repair_design`` rounds, and the setup repair after it 26 s. The gate failed in three
modes on the first pclk flop behind the lockup latch::

    Warning: There are 3 unconstrained endpoints.
      u_apb.prdata_q[11]_reg/SCD

because the lockup hop had a false path. It now has a maximum delay with no hold check,
like the other crossings, and the gate passes in all four modes on this database.

Sign-off's early run on this database passed lock, constrained and, after a comment was
added above the shift mode's case analysis, exceptions. Its sdc check failed because the
configuration gives no port budget, driver or load for the test pins, for the streams and
APB in shift, or for drivers and loads anywhere::

    fail driver/func: clk, in_data[0], in_data[10] and 127 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

With those entries added in a scratch copy of the configuration, all four early checks
passed (SIGNOFF PARTIAL). The routability estimate of global placement reported 23% of its
tiles over capacity, nearly all of them over the macros, where only Metal5 is left. A global
route was not run.
