# Equivalence of a netlist that no layout stage of the level wrote, such as
# revision B's routed front end, with its RTL: the same job as a level's
# (tools.mk), the synthesis stages of that RTL as hints.
#
# $(call equiv_run,FOLDER,TOP,RTL,NETLIST,STAGES,MACROS,BLACKBOXES): the
# netlist against the RTL in FOLDER, with the synthesis stages as hints
define equiv_run
rm -rf $(1) && mkdir -p $(1)/in
cp -r $(5) $(1)/in/stages
$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(foreach macro,$(6),--lib $(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(addprefix --blackbox ,$(6) $(7)) --remove-port scan_out \
  --findings $(1)/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
sed -e '/^module /,/);/{/^ *scan_out,$$/d}' -e 's/^ output \(\[[0-9:]*\] \)\?scan_out;/ wire \1scan_out;/' \
  $(4) > $(1)/in/net.v
! grep -q '^ output .*scan_out;' $(1)/in/net.v
sed -e "s|TOP|$(2)|" -e "s|THREADS|$(THREADS)|" \
  -e "s|LIBERTY|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS) $(foreach macro,$(6),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib),'$(lib)'))|" $(EQUIV_JOB) > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  status=$$?; tail -5 run.log; test $$status -eq 0
endef

