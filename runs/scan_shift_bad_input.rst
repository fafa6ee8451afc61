Scan shift simulation on spoiled netlists
=========================================

``tests/scan_shift/run.sh`` was run on spoiled copies of both levels to see
that it fails. The final netlists did not exist yet, so the runs used
netlists written from the placed databases by
``tests/scan_shift/placed_netlist.tcl``. With ``--bad`` or ``--bad-enable``
the script spoils a copy itself, at the 101st flop of chain 1 in the
partition and of chain 17 at the top:

* ``--bad`` moves the flop's SI pin to the QN of the flop two places back, so
  the chain skips one flop and the skipped flop feeds no scan input.
* ``--bad-enable`` ties the flop's SE pin low. The chain still traces, so
  only the testbench can see this one.

Every spoiled run exited with status 1, and the unspoiled netlists passed.

Partition, SI moved
-------------------

``tests/scan_shift/run.sh --bad vca_stripe build/scan_shift/placed/vca_stripe.v``::

   spoiled chain 1: u_accumulator/u_issue.sum[17]$_DFFE_PP_/SI moved from u_accumulator/u_issue.sum[26]$_DFFE_PP_/QN to u_accumulator/u_issue.sum[24]$_DFFE_PP_/QN
   trace vca_stripe: 7228 scan flops, chains 1807 untraced 1807 1807
   chain 1: 1806 flops, FAIL: does not trace: 2 scan loads after 99 flops on u_accumulator/_0287_ (u_accumulator/u_issue.sum[17]$_DFFE_PP_/SI, u_accumulator/u_issue.sum[26]$_DFFE_PP_/SI); measured 1806 flops, true
   vca_stripe: 7228 scan flops of its own, 5421 on its chains; 7228 in all, 7227 measured
   SCAN SHIFT FAIL

The trace stops at the fork, and the testbench finds the pattern one flop
early and no longer inverted. The other three chains passed.

Partition, SE tied low
----------------------

``tests/scan_shift/run.sh --bad-enable vca_stripe build/scan_shift/placed/vca_stripe.v``::

   spoiled chain 1: u_accumulator/u_issue.sum[17]$_DFFE_PP_/SE tied low
   trace vca_stripe: 7228 scan flops, chains 1807 1807 1807 1807
   chain 1: ? flops, FAIL: pattern not found at scan_out with resets inactive; pattern not found at scan_out with resets active
   vca_stripe: 7228 scan flops of its own, 7228 on its chains; 7228 in all, 5421 measured
   SCAN SHIFT FAIL

Top
---

The same two spoils at the top, on chain 17, were run with
``tests/scan_shift/run.sh --bad natron_vca build/scan_shift/placed/natron_vca.v build/scan_shift/placed/vca_stripe.v``
and with ``--bad-enable`` in place of ``--bad``::

   spoiled chain 17: u_drift_tracker/g_set[2].sum_q[186]$_SDFF_PN0_/SI moved from u_drift_tracker/g_set[3].sum_q[187]$_SDFF_PN0_/QN to u_drift_tracker/g_set[3].sum_q[186]$_SDFF_PN0_/QN
   chain 17: 1010 flops, FAIL: does not trace: 2 scan loads after 99 flops on u_drift_tracker/_0434_ (u_drift_tracker/g_set[2].sum_q[186]$_SDFF_PN0_/SI, u_drift_tracker/g_set[3].sum_q[187]$_SDFF_PN0_/SI); measured 1010 flops, true
   natron_vca: 3879 scan flops of its own, 2868 on its chains; 32791 in all, 32790 measured
   SCAN SHIFT FAIL

   spoiled chain 17: u_drift_tracker/g_set[2].sum_q[186]$_SDFF_PN0_/SE tied low
   chain 17: ? flops, FAIL: pattern not found at scan_out with resets inactive; pattern not found at scan_out with resets active
   natron_vca: 3879 scan flops of its own, 3879 on its chains; 32791 in all, 31780 measured
   SCAN SHIFT FAIL

The other 19 chains passed in both runs. When a chain does not trace, the
testbench shifts for twice the number of all flops, so the moved SI took
64 s of simulation against 5 s for a clean run.

Cases that cannot run
---------------------

A missing netlist fails before anything is built, for example
``tests/scan_shift/run.sh vca_stripe`` while ``build/vca_stripe/6_final.v``
did not exist::

   scan shift: no netlist build/vca_stripe/6_final.v
   SCAN SHIFT FAIL

A chain whose output never carries the pattern is reported as
``pattern not found``, as in the SE case above. A build error, a crash or a
testbench that stops before its last line also fails, but none of these was
provoked.
