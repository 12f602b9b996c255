signoff-2: second whole sign-off
================================

``make signoff`` at commit "Mend what the first sign-off run found" rebuilt
the chip and ran the whole sign-off. With the pads back in the GDS and the
netlist readable, 26 checks passed, LVS and IR drop among them::

    SIGNOFF FAIL pipsissewa (not signed off): 26 passed; failed: crossings,
    drc, slack, record

The remaining failures and what followed:

1. slack: hold failed in shift and capture at every corner, on 21 paths
   from the tester's inputs to their first registers::

       fail hold/shift/slow_1p08V_125C: -1.2362 ns (at least 0), dac_ready to
       core.dac_port.ready_sync.first_stage$_DFF_P_/D; 21 of 7653 endpoints miss

   In the test modes the inputs count from clk's edge at its pin with no
   minimum delay, while the registers see clk 1.9 ns later through the
   tree. func bounds these inputs as asynchronous, so the flow's hold
   repair, which ran in func alone, never saw them. A stage after the
   clock tree now repairs hold with the capture constraints; at placement
   estimates it took the worst test-mode hold from -1.42 to +0.10 ns with
   587 buffers.
2. crossings: no crossing had an entry yet. Each now has its scheme and
   reason, with the clears that gate the pointer synchronisers listed, and
   the crossing check passes (13 of 13).
3. drc: one rule, the global GatPoly density::

       fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'

   The fill check measured 13.4% GatPoly and 38.0% Activ over the die. The
   device fill now puts GatPoly on three sites in eight.
4. record: runs/signoff.csv did not exist; the next run records it.

Figures of this run: setup slack +0.718 ns (func, slow corner), power
40.7 mW at the workload, LVS 26 of 26, routing with no violation, and the
routed design at 52.4% utilization of the L. The scan shift through the
whole chain and the four-state reset check passed on the final netlist.
