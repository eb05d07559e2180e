08cd71bffe7df0f99d6402b9db75efaae452aaacf372271e41567e6139a1f420  6_final.def
