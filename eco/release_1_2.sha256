51d4685ec10d6060fbe6fcd4fba32b28e83e11dea9f8e209c3c5082b19ae2eb6  build/flow/final/passband_emulator.def
e52ea7f5cfabadb192c742c5fb1d151d24f3fccaa1f091de5626a00b0ff76be0  build/eco/round1/passband_emulator.def
