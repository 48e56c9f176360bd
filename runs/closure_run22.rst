Run 22, the new layout
======================

Run 22 is ``make signoff`` from a clean checkout of 8e4c4cf on 14 threads,
from an empty build folder, with the RTL of the trigger and SPI repairs, the
2.5 ns bound on the request toggle and the flow's own clock tree stage (tree
E of the clock tree design record). The checkout moved four times, each time
between stages and with the stages already built kept by their input
checksums:

- to d7dfd26 after the tree stage, because sign-off's design check allows at
  most 12 bench runs and the trigger check had been added as a 13th. It now
  runs inside the snapshot run. Synthesis ran again on the changed
  ``design.json`` and wrote the same netlist, so floorplan to tree stage were
  kept.
- to 63df010 after repair round 2 stopped (below), for the rule that ends the
  rounds with the one before a failed round.
- to 85f68c1 after mend round 2, for the rule that routes the open nets left
  after the mend rounds again on their own.
- to b40a5a6 after mend round 3, for that reroute without the trunk rule.

Commit d486d46 and later also changed the own checks' scripts and the
documents, which no stage reads.

Stages
------

From ``build/hrx_chip/logs/times.txt``::

    1_synth 66 s   2_1_floorplan 13 s   2_2_pdn 38 s   3_1_gpl 132 s   3_2_scan 2 s   3_place 217 s
    4_cts 1713 s   1_synth 38 s (at d7dfd26)   5_1_grt 1444 s   5_2_route 2170 s
    5_3_extract_1 29 s   5_3_eco_1 1886 s   5_3_eco_2 539 s (failed), 577 s (failed again at 63df010)
    5_4_mend_1 965 s   5_4_mend_2 549 s   5_4_mend_3 488 s
    5_4_mend_opens_1 433 s   5_4_mend_opens_2 408 s   each extraction and open check about 80 s

Global route had no overflow, with setup +0.051 ns and hold +0.041 ns on
its own parasitics.

Repair rounds
-------------

Round 1 started from setup -0.651 ns and hold -0.106 ns on the routed
extraction, inserted 546 hold buffers and routed 4,763 nets again. Round 2
found 13 setup misses (-0.122 ns) and 96 hold misses (-0.019 ns) on round 1's
extraction, and its detailed route stopped::

    Error: clock_early_node_277915225 3 pin not visited #guides = 43
    Error: clock_early_node_278015226 7 pin not visited #guides = 52
    Error: clock_early_node_278115227 2 pin not visited #guides = 85
    Error: clock_delay_9715414 1 pin not visited #guides = 5
    Error: clock_trunk_0_net12370 2 pin not visited #guides = 13
    Error: clock_trunk_1_net12371 1 pin not visited #guides = 39
    [ERROR DRT-0206] checkConnectivity error.

The same six nets were open in round 1's database, as the first mend
round's open check showed, so round 1's route had left them open without an
error, and round 2's router stopped on them because it was not asked to route
them. Run again at 63df010 the round failed on the same six nets. The rounds
now end with the round before a failed one, and round 1's database went on to
the mend rounds.

Open clock nets
---------------

Each mend round's open check found clock nets open that the route before it
had left, though every one of them had been routed again in full:

============ ========== ======================================================
database     open nets  nets
============ ========== ======================================================
repair 1     6          the six above
mend 1       5          ``clock_early15222``, ``clock_early_node_277715223``,
                        ``clock_root_drive15229``, ``clock_tap_3315220``,
                        ``memory_clock_015292``
mend 2       3          ``clock_delay_9715414``, ``clock_early_node_278015226``,
                        ``clock_trunk_1_net12371``
mend 3       3          ``clock_early15222``, ``clock_root_drive15229``,
                        ``memory_clock_015292``
reroute 1    3          ``clock_delay_9715414``, ``clock_early_node_278015226``,
                        ``clock_trunk_1_net12371``
reroute 2    0
============ ========== ======================================================

All eleven nets carry the tree stage's trunk rule (double width and spacing
on Metal4 to TopMetal1), which the stage puts on the pad net, the trunk, the
root's delay chain and the first level below each root, early tree included.
No net without the rule was ever open. The mend stage now routes the open
nets left after its rounds again on their own, up to three times, and such a
net loses the rule. The first reroute mended its three nets and left the
other three open, and the second left none. Six trunk and early tree nets
are therefore at the default width in the final layout.
