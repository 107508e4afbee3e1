handoff-2
=========

``make handoff`` on a fresh clone of ``6fee09e`` with an empty ``build/`` and an empty ``HOME``, after
the fill and routed-database checks at the end of A0's route stage and of B0's ECO route became one
procedure in ``flow/common.tcl``. That file is an input of every layout stage, so both revisions
were rebuilt from their sources. The build ended with status 0 after 760 s.

The checksum list ``build/handoff/SHA256SUMS`` is equal to that of release-1, so every file of the
A0 and B0 hand-off sets is byte-identical to the files that release-1 signed off. The final DEFs of
both A0 levels and of the B0 core, B0's ``5_eco.def`` and the router's SPEF of each are equal too.
The route logs print the same lines as before::

    route: global route overflow 0
    route: 0 rule markers, 0 antenna violations

The sign-off command was not run again: its inputs are the files above.
