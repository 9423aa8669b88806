Run 07: starved ports on a busy bank
====================================

While the bench was extended to fill middle slots to their depth, a probe
with all eight ports sending distinct rows of one bank showed that ports 0,
3, 5 and 6 were never accepted while ports 1, 2, 4 and 7 had traffic. They
waited about 294 edges, until the others ran dry; under sustained traffic
they would have waited for ever. No check failed, because the interface gave
no fairness rule.

Cause
-----

Every node took its priority from one shared pointer that stepped by one
position every cycle. With one destination a cycle leaving the root, the
middle nodes' refills from the ready logic fell on the same phase of that
pointer every time, so the same positions always lost.

Fix
---

The bench's distinct run now holds valid on all eight ports for 1,000
edges with distinct rows of one bank, then of two, and fails a port that
waits over 64 edges or takes a share more than 20% off an eighth. On a copy
of the RTL with the old pointer it fails with 19 errors, and it is the only
run that does. Each node now keeps its own pointer, which moves to the position after the
first one served whenever the node sends. A head that waits therefore becomes
the first candidate within four sends of its node. The interface now states
that service is fair, and that with every port on distinct rows of one bank
each port is accepted at about the same rate.

.. list-table::
   :header-rows: 1

   * - figure
     - shared pointer
     - pointer per node
   * - one bank, 1,000 edges: vectors per port
     - 0 for ports 0, 3, 5, 6; 250 for the others
     - 125 for every port
   * - one bank: longest wait of a port holding valid
     - 1,184 edges
     - 7 edges
   * - two banks: vectors per port
     - 186 to 343 of 1,951
     - 225 to 250 of 1,905
   * - ``merge_vectors_per_kcycle``
     - 8000
     - 8000
   * - ``distinct_vectors_per_kcycle``
     - 2000
     - 2000
   * - bench runs passing
     - 11 of 11
     - 11 of 11

The change is in ``psc_spine_node``, in the top. The tile's RTL and layout
are unchanged; the top's layout runs from run 05 on are synthesized from the
new RTL.
