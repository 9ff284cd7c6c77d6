# Tool commands of the project's own checks

# $(call four_state_sim,DIR,BENCH,OPTIONS,PREFIX): the simulator on DIR/files.f from X
# Lines that start with PREFIX are shown as the run goes. The log ends with the exit status, and
# errors.txt gets the simulator's errors as "sim_error: TIME MESSAGE".
define four_state_sim
	@echo "simulation: $(2) in $(1)"
	@cd $(1) && { poppy sim -f files.f --top $(2) --build-threads 2 --threads 2 $(3) 2>&1; \
	  echo "simulator exit $$?"; } | tee sim.log | grep --line-buffered "^$(4)" || true
	@awk '/^ERROR: /{message = substr($$0, 8); getline; print "sim_error:", $$2 + 0, message}' \
	  $(1)/sim.log > $(1)/errors.txt
endef

# Options for a netlist with the kit's cell models
NETLIST_SIM_OPTIONS = -nospecify

# The router's timer, for OpenROAD scripts that read netlists alone
TIMING_EXE = laypnr -no_init -threads 2 -exit

# The bench on the netlists of a file list given with -f, every register and memory from 0
# Four states from X would leave the never-reset phase counters unknown.
BENCH_NETLIST_SIM = poppy sim --top idle_ratio --build-threads 2 --threads 2 -nospecify -initreg 0 --x-initial 0

# Power of a placed level from its activity
POWER_EXE = laypnr -no_init -threads 2 -exit

