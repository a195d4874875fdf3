3b0de76c4ffd083f83a657131d7d227538719481d740902abe0dfd1170654b25  build/metal/round/passband_emulator.def
a952bbba776ec82da1bcb90abd988cad9196dfb35175009e7254252a494d1810  build/b/flow/final/passband_emulator.def
28c99f6195583f595e03029ee295ad72f8383752131cfd8bfec3d7e3d7461667  build/se/flow/final/passband_emulator.def
