aedf3e4f38916f042ec7d7ec7d30528adcdc122e98119f371c4a40c346aa1a91  build/metal/round/passband_emulator.def
a952bbba776ec82da1bcb90abd988cad9196dfb35175009e7254252a494d1810  build/b/flow/final/passband_emulator.def
28c99f6195583f595e03029ee295ad72f8383752131cfd8bfec3d7e3d7461667  build/se/flow/final/passband_emulator.def
