# ==============================================================================
# grades.mk  Speed grades of maggiore_tr
# ==============================================================================

# Sample period of each grade in ps, as the constraints take it, and in ns as
# the testbench runs it. At 666.6 ps the bench's sample edges meet the
# register clock's at its 1 ps resolution, so grade 1500 is simulated at
# 667.2 ps (668 ps as rounded, 0.2% slow).
GRADES = 1450 1500

SAMPLE_PERIOD_1450 = 689.6
SAMPLE_PERIOD_1500 = 666.6

BENCH_PERIOD_1450 = 0.6896
BENCH_PERIOD_1500 = 0.6672

# Sign-off configuration of each grade
GRADE_CONFIG_1450 = signoff/maggiore_tr.toml
GRADE_CONFIG_1500 = signoff/maggiore_tr_1500.toml
GRADE_CONFIGS     = $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)))

# Design description of each grade, whose first clock sets the bench period
GRADE_DESIGN_1450 = design.json
GRADE_DESIGN_1500 = design_1500.json

# The layout is built at one grade and signed off at all of them.
LAYOUT_GRADE ?= 1500
export SAMPLE_PERIOD = $(SAMPLE_PERIOD_$(LAYOUT_GRADE))
