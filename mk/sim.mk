# Scan shift and reset simulations of both levels

BANK ?= build/slc_bank
TOP ?= build/slc_top
SIM_OUT ?= build/sim

# netlists under test
# SIM_STAGE=3_place runs the gate-level checks on the placed netlists until the final ones exist.
SIM_STAGE ?= 6_final
SCAN_BANK_NETLIST ?= $(BANK)/$(SIM_STAGE).v
SCAN_BANK_CHAINS ?= $(BANK)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP)/$(SIM_STAGE).v
SCAN_TOP_CHAINS ?= $(TOP)/scan_chains.txt
# The top's banks run as their netlist, or as a shift model made from the bank's chain report (model).
SCAN_TOP_BANKS ?= netlist
XCHECK_BANK_NETLIST ?= $(BANK)/$(SIM_STAGE).v
XCHECK_TOP_NETLIST ?= $(TOP)/$(SIM_STAGE).v

# chains that the bad-input runs cut short
SCAN_BAD_BANK_CHAIN ?= 1
SCAN_BAD_TOP_CHAIN ?= 34

.PHONY: scan-sim-bank scan-sim-top scan-sim-bad-bank scan-sim-bad-top
.PHONY: xcheck-bank xcheck-bank-netlist xcheck-top xcheck-top-netlist
.PHONY: xcheck-bad xcheck-bad-bank-netlist xcheck-bad-top-netlist sim-checks

# scan shift
scan-sim-bank:
	python3 tests/scan/scan_sim.py --netlist $(SCAN_BANK_NETLIST) --chains $(SCAN_BANK_CHAINS) \
	    --out $(SIM_OUT)/scan_bank

scan-sim-top:
	python3 tests/scan/scan_sim.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	    --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BANK_CHAINS) --bank-view $(SCAN_TOP_BANKS) \
	    --out $(SIM_OUT)/scan_top

scan-sim-bad-bank:
	python3 tests/scan/test_bad_chain.py --netlist $(SCAN_BANK_NETLIST) --chains $(SCAN_BANK_CHAINS) \
	    --chain $(SCAN_BAD_BANK_CHAIN) --out $(SIM_OUT)/scan_bad_bank

scan-sim-bad-top:
	python3 tests/scan/test_bad_chain.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	    --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(SCAN_BANK_CHAINS) --bank-view $(SCAN_TOP_BANKS) \
	    --chain $(SCAN_BAD_TOP_CHAIN) --out $(SIM_OUT)/scan_bad_top

# reset from X
xcheck-bank:
	python3 tests/xcheck/xcheck.py --level bank --out $(SIM_OUT)/xcheck_bank

xcheck-bank-netlist:
	python3 tests/xcheck/xcheck.py --level bank --netlist $(XCHECK_BANK_NETLIST) --out $(SIM_OUT)/xcheck_bank_netlist

xcheck-top:
	python3 tests/xcheck/xcheck.py --level top --out $(SIM_OUT)/xcheck_top

xcheck-top-netlist:
	python3 tests/xcheck/xcheck.py --level top --netlist $(XCHECK_TOP_NETLIST) --bank-netlist $(XCHECK_BANK_NETLIST) \
	    --out $(SIM_OUT)/xcheck_top_netlist

xcheck-bad:
	python3 tests/xcheck/test_unreset.py --level bank --out $(SIM_OUT)/xcheck_bad_bank
	python3 tests/xcheck/test_unreset.py --level top --out $(SIM_OUT)/xcheck_bad_top

xcheck-bad-bank-netlist:
	python3 tests/xcheck/test_unreset.py --level bank --netlist $(XCHECK_BANK_NETLIST) \
	    --out $(SIM_OUT)/xcheck_bad_bank_netlist

xcheck-bad-top-netlist:
	python3 tests/xcheck/test_unreset.py --level top --netlist $(XCHECK_TOP_NETLIST) \
	    --bank-netlist $(XCHECK_BANK_NETLIST) --out $(SIM_OUT)/xcheck_bad_top_netlist

sim-checks: scan-sim-bank scan-sim-top scan-sim-bad-bank scan-sim-bad-top xcheck-bank xcheck-bank-netlist \
    xcheck-top xcheck-top-netlist xcheck-bad xcheck-bad-bank-netlist xcheck-bad-top-netlist
