1f3817a36ed6bfa5199fcd63d0f55d64cb5817a23c8e531a7328c29cf4b26693  twinspot_sched.gds
f39f6ad2ff11d0b4b3dec7ffdba7bfca53b1bd030fe8a0d29d4b8d45d85b8adc  twinspot_sched.spef
