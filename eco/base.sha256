caa26113a98904b72cc212a9ea05906edc8e656ed790eae8806cec89a76af94b  build/base/eco/scu/final.def
