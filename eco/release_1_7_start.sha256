a7e27ae9832a25f18a1a51698be81fe00b3b84c6313518ea0d3653d37e0a608a  build/flow/final/passband_emulator.def
2b5d6348d59b1ca3ead55ee3b9b0792a80f65dda264a6ca447fd10226b7d2397  build/eco/round1/passband_emulator.def
