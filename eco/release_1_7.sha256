3b0de76c4ffd083f83a657131d7d227538719481d740902abe0dfd1170654b25  build/metal/round/passband_emulator.def
a952bbba776ec82da1bcb90abd988cad9196dfb35175009e7254252a494d1810  build/b/flow/final/passband_emulator.def
047720a03297886d0152183462b4860bbea76184b1c6d4231a0e780e3bd3436e  build/se/flow/final/passband_emulator.def
