7b7ab98196376511e0481888bb64a902059ca6dfb422f2d54651ecd003e75b6e  rse_slice.def
