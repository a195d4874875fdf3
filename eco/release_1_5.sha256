fe15a07937d8b2685039a77c84eb0ce0884c174108004bcc4ad5b46396520e10  build/se/flow/final/passband_emulator.def
