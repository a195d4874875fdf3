a7d91b3821a711a6a2b4138666f2e127128f72e4a8dbb8e2f56e7242cb1a8c69  build/flow/final/passband_emulator.def
a05de619e3e8fba7e599eeba8e20f91b0f2adc9a01adf20e9587f2c3d93d5fc7  build/eco/round1/passband_emulator.def
