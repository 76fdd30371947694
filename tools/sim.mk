SIM_EXE := poppy

# gate level: the kit's cell models start from X, with their paths and timing checks off
SIM_GATES = $(SIM_EXE) sim -nospecify +define+FUNCTIONAL

# RTL, with the memories' functional models and the kit's cells that the wrappers hold
SIM_RTL = $(SIM_EXE) sim +define+FUNCTIONAL

# at most the make's share of the cores; the simulator otherwise takes every one
SIM_THREADS = --threads $(THREADS) --build-threads $(THREADS)

# a bench's top module, and a folder that its included files come from
sim_top = --top $(1)
sim_include = +incdir+$(1)

# a two-state run of everything under a module, starting every register and memory at zeros, ones or
# values drawn from a seed (randomN); the simulator's note on the trial is then the one line of its own
sim_start = --two-state=$(patsubst random%,random:%,$(patsubst zeros,0,$(patsubst ones,1,$(2)))) --two-state-module $(1)
# a design with clock gates runs at plain pace, and the note then says so
SIM_START_NOTE := ^poppy: note: --two-state is a trial( in this release|: it runs at plain pace \(--two-state-fast tries the fast forms\))$$
