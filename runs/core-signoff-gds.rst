core-signoff-gds
================

The GDS of core-flow-4 was streamed again without time stamps (9e9497f) and held to the decks once
more (``--only drc,lvs --out build/signoff/fsc_core-gds``, 5 minutes). Two streams of the same DEF
now give the same file, where before they differed in their time stamps alone.

::

    PASS  lvs          7 of 7 items passed, 114 s
    PASS  drc          3 of 3 items passed, 295 s
            note: the deck ran on 36 of the die's 169 windows; --seed draws others
            note: 11027 markers lie in 10 rules that stock blocks break too, and are not judged

Both checks passed, as in core-signoff-3. Only 36 of the 169 windows were checked, as in every run
before.
