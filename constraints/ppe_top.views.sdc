# ==========================================================================
# ppe_top.views.sdc
# Top constraints for its abstract and timing views
# ==========================================================================

set ::views_ideal_drive 1
source [file join [file dirname [info script]] ppe_top.sdc]
