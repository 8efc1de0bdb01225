# Equivalence of the netlist with the RTL

# Netlist and RTL under proof
# EQCHECK_NETLIST names another netlist, such as the synthesized one or an ECO's, and EQCHECK_RTL_FILES
# another RTL. Each netlist gets its own folder below build/eqcheck, named after the folder that holds it.
EQCHECK_ROUTED_DIR := $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
EQCHECK_NETLIST ?= $(EQCHECK_ROUTED_DIR)/6_final.v
EQCHECK_RTL_FILES ?= $(RTL_FILES)
EQCHECK_NAME ?= $(notdir $(patsubst %/,%,$(dir $(EQCHECK_NETLIST))))
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 900
EQCHECK_RSS_GB ?= 4

# Ticks of each clock before the comparison
# A layout that copies a clock gate gives the copy a latch that can power up unlike the original, which the
# checker answers with no-ticks (exit code 2). One tick of each clock loads every such latch from its enable.
EQCHECK_SETTLE_TICKS ?= 0

# The final stage writes the routed netlist beside the GDS
$(EQCHECK_ROUTED_DIR)/6_final.v: $(EQCHECK_ROUTED_DIR)/6_final.gds

# Real folders
# The checker refuses a path through a link, and build/ is one, so every path it reads is resolved first.
EQCHECK_ROOT = $(shell mkdir -p build/eqcheck && realpath build/eqcheck)

# Functional mode
# Scan enable and test mode are held low. The scan outputs carry no function, so they come off the reference
# and off the copy of the netlist.
EQCHECK_CONSTANTS = {scan_en: 0, test_mode: 0}
EQCHECK_REMOVED_PORTS = scan_out

# Take the removed ports off the netlist's header and make them wires
EQCHECK_PORT_EDIT = my %gone = map { $$_ => 1 } split " ", $$ENV{PORTS}; \
  s{^(module\s+$(DESIGN_NAME)\s*\()(.*?)(\);)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); \
    $$head . join(",", grep { !(/^\s*(\S+)\s*$$/ && $$gone{$$1}) } split(/,/, $$list)) . $$tail}mse; \
  for my $$port (keys %gone) { \
    s{^\s*output\s+(\[[^\]]*\]\s*)?$$port\s*;}{ wire $$1$$port;}m or die "no output $$port\n" }

# Turn one output buffer into an inverter
# The proof runs in replace mode with no reset named, as make eqcheck does. There it decides a change that an
# output shows in a state that both netlists can be forced into, but a change behind a register, or at the
# output of a register that no reset sets, can leave it with no relation between the registers and no answer
# (exit code 2). The change is therefore at an output port: the first buffer in the netlist that drives an
# output port bit, directly or through an assign, from a flip-flop with an asynchronous reset, through buffers
# alone. The port then carries the complement of the register, also while the reset holds it, which the proof
# must report as a difference. The removed scan outputs are no longer ports here.
define EQCHECK_BREAK
import re, sys

netlist_path, changed_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()
output_pins = ("Y", "X", "Q", "GCLK", "L_HI", "L_LO")
flops = ("sg13g2_sdf", "sg13g2_df")

# Read instances and the driver of each net
instances = {}
drivers = {}
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$$", re.S | re.M)
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    pins = []
    for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        pins.extend((pin, net.strip()) for net in value.strip("{}").split(","))
    instances[name] = (master, pins, match)
    for pin, net in pins:
        if pin in output_pins or pin.endswith("DOUT"):
            drivers[net] = name

# List the output port bits, and the nets that assigns give to them
ports = set()
for high, low, port in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
    ports.update(["%s[%d]" % (port, bit) for bit in range(int(low), int(high) + 1)] if high else [port])
port_of = {port: port for port in ports}
for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    if port in ports:
        port_of[net] = port

# Follow a buffer's input back through buffers to the cell that drives it
def source(name):
    seen = set()
    while name is not None and name not in seen and instances[name][0].startswith("sg13g2_buf"):
        seen.add(name)
        net = next((net for pin, net in instances[name][1] if pin == "A"), None)
        name = drivers.get(net)
    return name

# A flip-flop's reset pin, if a signal drives it rather than a tie cell or a constant
def reset(name):
    net = next((net for pin, net in instances[name][1] if pin == "RESET_B"), None)
    driver = drivers.get(net)
    return net is not None and driver is not None and not instances[driver][0].startswith("sg13g2_tie")

# Change the first such buffer
for name, (master, pins, match) in instances.items():
    if not re.fullmatch(r"sg13g2_buf_\d+", master):
        continue
    output = next((net for pin, net in pins if pin == "X"), None)
    origin = source(name)
    if output in port_of and origin is not None and instances[origin][0].startswith(flops) and reset(origin):
        inverter = master.replace("sg13g2_buf_", "sg13g2_inv_")
        changed = match.group(0).replace(master, inverter, 1).replace(".X(", ".Y(", 1)
        open(netlist_path, "w").write(text[:match.start()] + changed + text[match.end():])
        open(changed_path, "w").write("%s, %s turned into %s, which drives %s from %s\n"
                                      % (name, master, inverter, port_of[output], origin))
        break
else:
    sys.exit("no buffer drives an output port from a flip-flop with a reset")
endef
export EQCHECK_BREAK

# Summary of the checker's report
define EQCHECK_SUMMARY
import json, os, sys

run, netlist = sys.argv[1], sys.argv[2]
code = open(run + "/exit_code").read().strip()
try:
    report = json.load(open(run + "/report.json"))
except (OSError, ValueError):
    report = {}
counted = report.get("counted", {})
resources = report.get("resources", {})
stores = counted.get("stores", ["none", "none"])
lines = [
    ("netlist", netlist),
    ("verdict", report.get("verdict", "no report")),
    ("exit code", code),
    ("points compared", report.get("comparison", {}).get("compare_points_compared", "none")),
    ("outputs compared", counted.get("outputs_compared", "none")),
    ("macro pins compared", counted.get("box_pins_compared", "none")),
    ("state elements in the RTL", stores[0]),
    ("state elements in the netlist", stores[1]),
    ("wall time (s)", "%.1f" % resources["wall_s"] if "wall_s" in resources else "none"),
    ("peak memory (MB)", resources.get("peak_rss_mb", "none")),
    ("threads", resources.get("hardware_threads", "none")),
    ("claim", report.get("claim", report.get("why", ""))),
]
differences = report.get("comparison", {}).get("differences", [])
if differences:
    lines.insert(3, ("first difference", differences[0].get("candidate", "")))
if os.path.exists(run + "/changed.txt"):
    lines.insert(1, ("changed instance", open(run + "/changed.txt").read().strip()))
with open(run + "/result.txt", "w") as result:
    for key, value in lines:
        result.write("%-38s %s\n" % (key, value))
endef
export EQCHECK_SUMMARY

# Prove a netlist against the RTL
# Arguments: netlist, run folder, and a word that asks for one gate to be changed. Replace mode lets every
# power-up state of the netlist stand for one of the RTL, so registers without reset need no partner. With two
# clocks, glitches and crossings are not judged here.
define eqcheck_prove
	@echo "eqcheck: $(1) against $(words $(EQCHECK_RTL_FILES)) RTL files"
	rm -rf $(EQCHECK_ROOT)/$(2)
	mkdir -p $(EQCHECK_ROOT)/$(2)/in
	realpath -e $(SLOW_LIB_FILES) > $(EQCHECK_ROOT)/$(2)/in/libraries.txt

	@echo "eqcheck: writing the reference"
	gatesyn ref --top $(DESIGN_NAME) $$(sed 's/^/--lib /' $(EQCHECK_ROOT)/$(2)/in/libraries.txt) \
	  $(foreach port,$(EQCHECK_REMOVED_PORTS),--remove-port $(port)) --threads $(EQCHECK_THREADS) \
	  --findings $(EQCHECK_ROOT)/$(2)/in/findings.txt -o $(EQCHECK_ROOT)/$(2)/in/$(DESIGN_NAME)_ref.v \
	  $(EQCHECK_RTL_FILES) 2>&1 | tee $(EQCHECK_ROOT)/$(2)/reference.log

	@echo "eqcheck: copying the netlist without $(EQCHECK_REMOVED_PORTS)"
	PORTS="$(EQCHECK_REMOVED_PORTS)" perl -0pe '$(EQCHECK_PORT_EDIT)' $(1) \
	  > $(EQCHECK_ROOT)/$(2)/in/$(DESIGN_NAME)_net.v
	$(if $(3),$(PYTHON) -c "$$EQCHECK_BREAK" \
	  $(EQCHECK_ROOT)/$(2)/in/$(DESIGN_NAME)_net.v $(EQCHECK_ROOT)/$(2)/changed.txt)
	$(if $(3),@echo "eqcheck: changed instance $$(cat $(EQCHECK_ROOT)/$(2)/changed.txt)")

	@echo "eqcheck: writing the job"
	cd $(EQCHECK_ROOT)/$(2) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/$(DESIGN_NAME)_ref.v', 'in/$(DESIGN_NAME)_ref.v.boxes']"; \
	  echo "  - ['in/$(DESIGN_NAME)_net.v', 'in/$(DESIGN_NAME)_ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" in/libraries.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  $(if $(filter-out 0,$(EQCHECK_SETTLE_TICKS)),echo "settle_ticks: $(EQCHECK_SETTLE_TICKS)"; \
	  echo "settle_on: two_clocks";) \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQCHECK_CONSTANTS)"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "budget_rss_gb: $(EQCHECK_RSS_GB)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > job.yaml

	@echo "eqcheck: proving in $(EQCHECK_ROOT)/$(2)"
	cd $(EQCHECK_ROOT)/$(2) && \
	  { code=0; eqcheck --config job.yaml 2>&1 || code=$$?; echo $$code > exit_code; } | tee eqcheck.out
	$(PYTHON) -c "$$EQCHECK_SUMMARY" $(EQCHECK_ROOT)/$(2) $(1)
	@cat $(EQCHECK_ROOT)/$(2)/result.txt
endef

.PHONY: eqcheck eqcheck-broken

# Netlist against the RTL, which only exit code 0 passes
# Code 2 is no answer within the budget and fails as well.
eqcheck: $(EQCHECK_NETLIST)
	$(call eqcheck_prove,$(EQCHECK_NETLIST),$(EQCHECK_NAME),)
	@code=$$(cat $(EQCHECK_ROOT)/$(EQCHECK_NAME)/exit_code); \
	if [ "$$code" != 0 ]; then echo "eqcheck: FAIL, exit code $$code"; exit 1; fi
	@echo "eqcheck: PASS"

# Copy with one gate changed, which the proof must find
# Only exit code 1, a difference found, passes. No answer (2) fails here as it does in make eqcheck.
eqcheck-broken: $(EQCHECK_NETLIST)
	$(call eqcheck_prove,$(EQCHECK_NETLIST),$(EQCHECK_NAME)_broken,broken)
	@code=$$(cat $(EQCHECK_ROOT)/$(EQCHECK_NAME)_broken/exit_code); \
	if [ "$$code" != 1 ]; then echo "eqcheck-broken: FAIL, exit code $$code, where the changed gate must be found (1)"; exit 1; fi
	@echo "eqcheck-broken: PASS, the changed gate was found"
