32a8a5851e9426e9a760ae8bda60ef4126aa483a49a4647a181f4a49923ff60d  build/se/flow/final/passband_emulator.def
