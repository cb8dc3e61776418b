import re
import sys

BIN_TESTS_TARGET = 32.0


def figure(log, name, pattern, kind):
    values = re.findall(rf"^FIGURE {name} (\S+)$", log, re.MULTILINE)
    if not values:
        raise ValueError(f"no {name}")
    if len(values) > 1:
        raise ValueError(f"{len(values)} lines of {name}")
    if not re.fullmatch(pattern, values[0]):
        raise ValueError(f"{name} reads '{values[0]}'")
    return kind(values[0])


log_path, status, report_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
with open(log_path) as file:
    log = file.read()
lines = []
failures = []

# SIMULATION
if status != 0:
    failures.append(f"simulation exit status {status}")
if not re.search(r"^BENCH PASS$", log, re.MULTILINE):
    failures.append("no BENCH PASS")
run = re.search(r"^test (\S+) seed (\d+) core period (\S+) ns$", log, re.MULTILINE)
if run and run.group(1) == "workload":
    lines.append(f"run                  workload, seed {run.group(2)}, core period {run.group(3)} ns")
else:
    failures.append("no workload run")

# FIGURES
figures = {}
for name, pattern, kind in [("walker_lost_cycles", r"\d+", int), ("walker_stall_cycles", r"\d+", int),
                            ("bin_tests_per_cycle", r"\d+(\.\d+)?", float)]:
    try:
        figures[name] = figure(log, name, pattern, kind)
    except ValueError as error:
        failures.append(str(error))

lost = figures.get("walker_lost_cycles")
if lost is not None:
    lines.append(f"walker_lost_cycles   {lost}  (must be 0)")
    if lost != 0:
        failures.append(f"walker_lost_cycles {lost}")
if "walker_stall_cycles" in figures:
    lines.append(f"walker_stall_cycles  {figures['walker_stall_cycles']}")
rate = figures.get("bin_tests_per_cycle")
if rate is not None:
    lines.append(f"bin_tests_per_cycle  {rate:.2f}  (fed window, at least {BIN_TESTS_TARGET:.2f})")
    if rate < BIN_TESTS_TARGET:
        failures.append(f"bin_tests_per_cycle {rate:.2f} under {BIN_TESTS_TARGET:.2f}")

# REPORT
lines.append(f"LOST CYCLES FAIL: {', '.join(failures)}" if failures else "LOST CYCLES PASS")
with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
