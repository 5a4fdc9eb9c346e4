65bb305bed437b83c76b7c8d9e3290919f32b6bb393c6ebc0dd524c05433ab42  build/scu900/scu/final.def
