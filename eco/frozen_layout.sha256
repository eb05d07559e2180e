3981bc6bc10ba7a16f21cda1283ace165d822b38ea77a0e7c7ea878e47fed8a8  6_final.def
