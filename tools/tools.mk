THREADS := 8

SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -no_splash -exit -threads $(THREADS)
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS)
GDS_MERGE := klayout -zz
SIM4 := poppy sim
SIM2 := poppy verilate
RTL_LINT := gatesyn lint --rules chip --portable
EQUIV = FILE_LIST=$(FILE_LIST) CRC_SLOTS=$(CRC_SLOTS) EQUIV_THREADS=$(THREADS) sh tools/equiv.sh
EQUIV_UNITS = env FILE_LIST=$(FILE_LIST) CRC_SLOTS=$(CRC_SLOTS) EQUIV_THREADS=4 sh tools/equiv_units.sh
EQUIV_ROUTED = env FILE_LIST=$(FILE_LIST) CRC_SLOTS=$(CRC_SLOTS) EQUIV_THREADS=3 EQUIV_KEEP=1 EQUIV_TOP_WALL_S=1200 \
	EQUIV_MEMORY_GB=16 sh tools/equiv_units.sh

FLOW_HOOKS := tools/hooks
export FLOW_HOOKS
