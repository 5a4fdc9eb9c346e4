d47c43b7d4e1bf1a4b592f1ca0397f38373403ffc5b0ba06bcaf313541be0769  build/eco21/scu/final.def
