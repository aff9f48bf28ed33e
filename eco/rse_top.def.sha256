5ab1d3eb0e6f922b2551b79177c405cda1c9070be7ccfaf66faba6e6df55fa0c  rse_top.def
