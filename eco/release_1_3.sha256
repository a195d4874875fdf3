d018e1e40ddbf4efab56f61cd265baede18411178b13a664a0da858ea6f1a6df  build/metal/round/passband_emulator.def
