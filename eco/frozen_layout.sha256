f441e79601053b488e169e45fb060eca46ef6cf43b4621f925132499b2617b32  6_final.def
