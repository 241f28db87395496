#!/bin/sh
# ==============================================================================
# power_idle_activity.sh  Deliberate test bug: idle run given full-load activity
# ==============================================================================

# Deliberate test bug. In a copy of a power folder, the idle run's activity is
# replaced by the full-load run's and its power is computed again from it.
# The power ratio check must fail on that folder.
#
# Usage: sh power_idle_activity.sh POWER_FOLDER_COPY

folder=$1
cp "$folder/workload.saif" "$folder/idle.saif"
rm -f "$folder/idle.result"
