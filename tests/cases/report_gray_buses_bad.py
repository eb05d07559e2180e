#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent
DEPTH = 16
WIDTH = DEPTH.bit_length()

# slow-corner times of one bit in ns, near those of a routed layout:
# launch clock, capture clock, data arrival (early and late each) and setup
WRITE = (0.6636, 0.7525, 1.3505, 1.5237, 1.0109, 1.1547, 0.3600)
READ = (1.3552, 1.5289, 0.6678, 0.7574, 1.7380, 1.9755, 0.3708)


def bit(bus, lane, index, times, launch=None):
    write = bus.endswith("write")
    capture = f"u_ebr{lane}.u_wsync.stage1[{index}]$_DFF_PP0_" if write else f"u_lane{lane}.u_rsync.stage1[{index}]$_DFF_PP0_"
    if launch == "-":
        return f"bit {bus} {capture} launch - paths 0"
    source = f"u_lane{lane}.wr_gray" if write else f"u_ebr{lane}.rd_gray"
    clocks = (f"lane{lane}_clk", "core_clk") if write else ("core_clk", f"lane{lane}_clk")
    step = 0.0021 * index + 0.0113 * lane
    values = [value + step for value in times]
    fields = ["launch", f"{source}[{index if launch is None else launch}]$_DFFE_PP0P_", "paths", "2",
              "launch_clock", clocks[0], "capture_clock", clocks[1]]
    for name, value in zip(("launch_early", "launch_late", "capture_early", "capture_late",
                            "arrival_early", "arrival_late", "setup"), values):
        fields += [name, f"{value:.6f}"]
    return f"bit {bus} {capture} " + " ".join(fields) + " annotated 1"


# lane 0's write bus one bit short, a bit of lane 0's read bus with no path,
# lane 1's write bit 1 at 7.8 ns, lane 1's read bit 0 launched by bit 3, lanes 2
# and 3 missing, and no fast corner
def main():
    lines = ["# written by tests/cases/report_gray_buses_bad.py, not by hand",
             "corner slow", f"eb_depth {DEPTH}", "parasitics unannotated 128 partial 8"]
    for lane in (0, 1):
        for kind, times in (("write", WRITE), ("read", READ)):
            bus = f"lane{lane}_{kind}"
            launch, capture = ((f"u_lane{lane}.wr_gray*", f"u_ebr{lane}.u_wsync.stage1*") if kind == "write"
                               else (f"u_ebr{lane}.rd_gray*", f"u_lane{lane}.u_rsync.stage1*"))
            bits = WIDTH - 1 if bus == "lane0_write" else WIDTH
            lines.append(f"bus {bus} launch {launch} capture {capture} bits {bits}")
            for index in range(bits):
                if bus == "lane0_read" and index == 2:
                    lines.append(bit(bus, lane, index, times, "-"))
                elif bus == "lane1_write" and index == 1:
                    late = list(times)
                    late[5] = 7.8021
                    lines.append(bit(bus, lane, index, late))
                elif bus == "lane1_read" and index == 0:
                    lines.append(bit(bus, lane, index, times, launch=3))
                else:
                    lines.append(bit(bus, lane, index, times))
    lines.append("strobe slot_strobe register u_slot.slot_strobe$_DFF_PP0_ clock core_clk "
                 "arrival_early 2.393264 arrival_late 2.768713 annotated 1")
    lines.append("end")
    (HERE / "report_gray_buses_bad.facts").write_text("\n".join(lines) + "\n")
    print("report_gray_buses_bad: wrote report_gray_buses_bad.facts")


if __name__ == "__main__":
    main()
