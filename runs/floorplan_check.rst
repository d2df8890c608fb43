Floorplan and scan check
========================

The check holds the placed partition and its settings to the floorplan and
scan targets. In ``make ci-flow`` from an empty build folder it passed, with
four chains of 1,619 flops, each from ``scan_in[k]`` to ``scan_out[k]``::

  55.1% placed
  chain 0: 1619 flops from scan_in[0] to scan_out[0]
  ...
  check_floorplan: pass

At two banks (run 8, commit 45013e0) it passed again with four chains of
1,177 flops and 55.0% placed, and the copy with a utilization of 0.60 failed
with the same two targets missed.

To see it fail, ``make check-floorplan-bad`` runs it on a copy of the
settings with a utilization of 0.60. It stopped with exit 1 on both the
setting and the placed design::

  FAIL utilization setting 0.60 is not 0.54 +- 0.02
  FAIL placed utilization 55.1% is not 60% +- 2
  check_floorplan: FAIL, 2 targets missed

.. list-table::
   :header-rows: 1

   * - settings
     - result
   * - ``flow/ec_pair.cfg.tcl``
     - pass
   * - copy with utilization 0.60
     - fail, 2 targets missed

``make ci-flow`` runs both, together with the placement checks and the
equivalence proof, and took 1 min 15 s from an empty partition build folder on
eight threads. At two banks, on a placed partition, it took 28 s. The sign-off
checks of the same targets were not run here.
