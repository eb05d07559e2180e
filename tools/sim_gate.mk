# four-state runs of the test drivers, which fill in {top}, {list} and {seed}
SIM_FOUR_STATE_RUN = $(SIM_CMD) --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(THREADS) \
                     --top {top} --seed {seed} -f {list}

# the word that opens each error report in the simulator's log
SIM_ERROR_MARK = ERROR:
