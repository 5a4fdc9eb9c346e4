0014076e6abb0c8a789f25d99db8b51c9e7aa24c2372931ad180d92995739ade  build/eco12/scu/final.def
