# Reset, latency and scan simulations

# Each check has a fault target that damages its input and passes only when the check fails.
SIMS_PYTHON ?= $(or $(PYTHON),python3)

.PHONY: sims sims-fault sim-xreset sim-xreset-fault sim-latency sim-latency-fault sim-handshake sim-handshake-fault \
  sim-scan sim-scan-fault

sims: sim-xreset sim-latency sim-handshake sim-scan

sims-fault: sim-xreset-fault sim-latency-fault sim-handshake-fault sim-scan-fault

# fault cases of the handshake simulation, one rule each
HANDSHAKE_FAULTS := request acknowledge status_request hold snapshot

# four-state reset run of the RTL in Icarus
sim-xreset:
	bash tests/sims/run_rtl_sim.sh xreset

sim-xreset-fault:
	bash tests/sims/run_rtl_sim.sh xreset --fault

# window latency to the column 7 lanes
sim-latency:
	bash tests/sims/run_rtl_sim.sh latency

sim-latency-fault:
	bash tests/sims/run_rtl_sim.sh latency --fault

# rules of the configuration and status handshakes between the clocks
sim-handshake:
	bash tests/sims/run_rtl_sim.sh handshake

sim-handshake-fault:
	@status=0; for case in $(HANDSHAKE_FAULTS); do \
	  bash tests/sims/run_rtl_sim.sh handshake --fault $$case || status=1; \
	done; exit $$status

# scan shift through every chain of the placed tile and engine
sim-scan: build/sme_tile/3_place.odb build/sme_engine/final.odb
	$(SIMS_PYTHON) tests/sims/run_scan.py

sim-scan-fault: build/sme_tile/3_place.odb
	$(SIMS_PYTHON) tests/sims/run_scan.py --fault
