48d7d84e995a0621cd6d006f9d18a0187e42a070c6b6943dc2ae2bcaa6d758e3  build/b/flow/final/passband_emulator.def
