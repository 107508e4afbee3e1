handoff-1
=========

A clean clone at ``8de229d`` (RTL of ``f2dbf94``, flow and constraints unchanged since ``cd2fbc4``),
with an empty ``build/``, ran ``make handoff``: synthesis, layout, streams and views of both levels,
on 8 threads a level, in 7 min 11 s of wall time. Every file of the hand-off set came out
byte-identical to the one in the working build that core-signoff-5 and top-signoff-4 judged, so
the layout repeats exactly from the committed files at the pinned thread count.

The set, as listed by ``make handoff`` in ``build/handoff/SHA256SUMS``:

::

    35ba5a30682f4b7249902d88bedf5775033abfa5f2f293608224061a3fe4cdbf  fsc_core/fsc_core.gds
    f24d0162b8b6e4768cd1fa32ded0ed8e462a81bd6183f50ed5af7234c4a640d9  fsc_core/fsc_core.lef
    6e9131452d56371633d0069706effed477f2c702c7a86c87b32b4223d8c4dd48  fsc_core/fsc_core.sdc
    03ed53a3cb3dc6515e9527caf59a3bb5548fe9da0fb891656a057146998a644b  fsc_core/fsc_core.spef
    c33b72a59be49f40d2a1eb16034a30573503eb6d000ceb9e597ba3dd5dead06b  fsc_core/fsc_core.v
    72e46aa4448ebf91e5fc0c820518ac28c9ed7696511f7a69173d2faeab66ca08  fsc_core/fsc_core_fast.lib
    d54bd4e8646395dda88e8117ef36fee6e9a01b58bfa30a2573b8e28e1c7ce038  fsc_core/fsc_core_slow.lib
    34e143059d018b51dc6a7958e17c303cc8c1843ad3fdfa9a4c74ec0f20988821  fsc_core/fsc_core_typical.lib
    304dcc8f9e38a56770690e1f3f258f1b6b5ee94a39adf6a902366ede1b88ffdf  fsc_top/fsc_top.gds
    97f28c06398299a15cd027af2f98579cb809136237b0c3a0bdd001de0905e380  fsc_top/fsc_top.lef
    6e1a9e4a8be6504b16ccdecd30631ca29d98e70e569cf55f3a04f03a3fabfe7f  fsc_top/fsc_top.sdc
    f8f421b800232f7fd6a9f4cc361c08ea874242720c3a8360b2cb4e62c42c6eb8  fsc_top/fsc_top.spef
    87723f2a55be166385c22aa2d1236a514e1b14d993a2732f177f3fa772faf000  fsc_top/fsc_top.v
    5dae55ffa22db989dab693aca973aff5f524c8ec1af4b1ade4f090c114974a00  fsc_top/fsc_top_fast.lib
    ed7bcb4648c51af7bb4d38fb8fb4780d59f674f9b3e6f61d48cabffb1a64c627  fsc_top/fsc_top_slow.lib
    942713a8fb8978244b15ec93bac29cdf392b6f1cf79493b9822bce1db40fbbb5  fsc_top/fsc_top_typical.lib
