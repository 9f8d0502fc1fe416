Clean run 2 (stopped in detailed routing)
=========================================

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, in a clean
checkout of commit 1da428a that stands beside the specification's limits
(``signoff lock`` passed in it before the run). It was meant as the clean
run of closure-1's flow, and it did not finish.

Synthesis, the floorplan, placement, the clock tree and global route ran
from scratch in 1 h 31 min. They reproduced closure-1: the placed and the
clock-tree databases are equal byte for byte to closure-1's, and the stage
reports of the tree stage and of global route are identical (setup -19.8 ps
and hold +5.6 ps at global route, 0 overflow).

Detailed routing (12 threads) was killed by the kernel's out-of-memory
killer in its first optimization pass, with the router at 30.8 GB resident:

.. code-block:: text

   Out of memory: Killed process 2071 (openroad.bin) total-vm:31764412kB, anon-rss:30821724kB

A second sign-off run had been started on the same machine. It came from a
``make -n signoff`` in another checkout, which still executes the recipe
line that calls make recursively, and that line also starts the sign-off
command. Nothing else may run beside the router at this size, and a dry run
of ``make signoff`` is not a safe way to inspect it.

The run was not resumed. Since it reproduces closure-1 up to routing, it
would have ended with closure-1's one clock-slew miss (``loop_phase[4]_reg``
at TT, on ``signoff/pending``), whose cause the flow has fixed since (run
split-1). The time went into routing split-1's flow instead (run closure-2).

Not done: detailed routing, the ECO, the views, the whole sign-off and the
own checks of this run. No figure of the README comes from it.
