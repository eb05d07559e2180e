# four-state runs of the test drivers, which fill in {top}, {list} and {seed}
SIM_FOUR_STATE_RUN = $(SIM_CMD) --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(THREADS) \
                     --top {top} --seed {seed} -f {list}

# the word that opens each error report in the simulator's log
SIM_ERROR_MARK = ERROR:

# the bench on a routed netlist with the delays of an SDF file, which the
# driver fills in with {top}, {list}, {seed}, {scope} and {sdf}: the maximum
# of each min:max triple, the wires into the top's output ports included,
# and every timing check of the cell models off (-notimingchecks), so that a
# synchronizer's first stage takes the value at its clock edge and is never
# made unknown by a setup or hold window
SIM_SDF_RUN = $(SIM_CMD) --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
              -sdf_mtm max -sdf max:{scope}={sdf} -sdf_port_wires -notimingchecks \
              --top {top} --seed {seed} -f {list}

# the same run with the port wires left out, for the bad input of the skew
# check in which a port wire of 1 ps stays unapplied
SIM_SDF_RUN_NO_PORT_WIRES = $(filter-out -sdf_port_wires,$(SIM_SDF_RUN))

# turns the simulator's annotation report in a run's log into plain figures
SIM_SDF_REPORT = python3 tools/sdf_annotation.py
