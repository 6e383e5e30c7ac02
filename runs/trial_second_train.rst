Trial: a second plain train
===========================

The change of this trial is in the RTL since commit fdabf8b, and its patch file has left the tree;
its layout with the flow that repairs setup in the functional view is route_19
(``runs/route_19_second_train.rst``). What follows is the trial as it was run on 30b9b05.

Plain messages of two destinations in turn leave at 0.82 to 0.92 descriptors a cycle, because only
one plain train runs (the specification, section Dispatch; the README, section Status). This trial
gave the queue state a second train. It is not in the RTL: its layout misses setup at SS by more than
route_17 did, and its netlist starts the frozen outline at 59.7%. The change is kept as
``runs/trial_second_train_rtl.patch``, written by ``git diff`` of the trial's work tree against the
RTL of 30b9b05, which it changes in ``rtl/queue_state.sv``, ``rtl/class_window.sv`` and
``rtl/dispatch_core.sv``; ``git apply runs/trial_second_train_rtl.patch`` applies it to the RTL of
30b9b05. It is outside the build and CI.

The change
----------

- Two trains, each for one destination, in the queue state. A train starts as the one train did,
  at a refill or handoff of a plain message into a window entry, while a train is idle.
- The trains share the insert bus. Its owner is chosen a cycle ahead from registered state: the bus
  passes to the other train when that one will have a message kept, or the owner will not, and
  stays with a train that runs alone. Only the owner hands a message in.
- The trains share the store's chained read. While both read they take it and the written map in
  turn, one message in two cycles each; a train that reads alone reads one a cycle, as before.
- Epochs carry the train's number (five bits), so the order vectors between the windows and the
  arbiter are 32 bits wide. A successor is not picked until it becomes current, so that two trains
  whose destinations share two windows never hold each other's followers.
- The insert bus's owner, the chained read's train and tested slot, and each window's successor
  mask are registered, so the hand-in test starts from flops as before.
- New assertions: the release queue's bound for two pushes in a cycle, no train starting for the
  other train's destination, and each window's registered successor mask against the queue state.

Runs on the RTL with the patch
------------------------------

In the four-state simulator, each case alone (``make bench-misses`` and ``case=NAME``):
``pair_classes_intake`` takes 1.000 descriptors a cycle from cycle 500 and 1.000 over cycles 2,500
to 2,999 (0.828 and 0.916 on 30b9b05); ``one_destination_intake`` takes 1.000 for destination 77 and
1.000 for destinations 40 and 41 in turn (1.000 and 0.828); both pass. ``back_to_back`` and
``back_to_back_classes`` (1.000 for 1, 2, 3, 8 and 32 packets), ``back_to_back_long``,
``class_change_intake`` (1.000 and 1.000), ``random_intake`` (2,500 of 2,500 in all eight
sequences), ``follower_class_share`` (333, 333, 334 and 0), ``urgent_behind_follower`` (6 cycles) and
``held_reserve`` pass. The twelve bench runs of ``design.json`` pass, one by one, in the same
simulator, as do ``make lint`` and ``make xcheck-rtl`` (3,057 decisions and 271 control flits in
6,000 cycles).

Not run on it: the sign-off bench in its own simulator, the mutants and coverage checks,
equivalence, the scan and reset checks on a netlist, and the Murphi models, which hold neither
train. The design review has no row for it.

Layout
------

``make synth pnr-final`` at 8 threads with the flow of 3cedd8c (route_18's), in the trial's work
tree:

.. code-block:: text

                                    trial          route_18 (RTL of 30b9b05)
   synthesized cells                117,700        108,722
   flops                            20,963         20,574
   cell area, um2                   19,799.9       18,951.5
   starting utilization             59.7%          57.3%
   after the tree, SS setup         -21.8 ps       -8.9 ps   (placement parasitics)
   after the tree, TNS              -4,270.6 ps    -494.6 ps
   routed, before the repair        -39.1 ps at 536 ends   -29.2 ps at 79 ends
   after four rounds of repair      -23.7 ps at 469 ends   +1.0 ps, none
   FF hold after the repair         +11.6 ps       +11.1 ps

The worst paths of the trial's layout were not read. A second train would need setup to close at
SS with its added 389 flops and about 9,000 cells, in an outline already 5.3 points over its
utilization target.
