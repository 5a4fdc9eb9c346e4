dde20e297b42c7a91b3bc22b581ed8119263c016895e9ff008f6269de20cca7d  build/flow/scu/final.def
