# =============================================================================
# views.mk: hand-off views of the 1.1 GHz grade
# =============================================================================

GRADE_VIEWS := $(GRADE)/views

# The views machinery of the main Makefile, pointed at the grade's database,
# constraints and folders. The models also carry the functional bounds of the
# chain ports and the clocked arcs of rst_n (VIEW_PORT_BOUNDS=1).
GRADE_VIEW_VARS = VIEW_PNR=$(GRADE_PNR) VIEW_STAGE=$(GRADE_STAGE) \
                  VIEW_FUNC_SDC=$(GRADE_SDC) FUNC_SDC=$(GRADE_SDC) \
                  VIEWS=$(GRADE_VIEWS) VIEW_CHECK=$(GRADE)/views_check \
                  VIEW_BAD=$(GRADE)/views_check_bad VIEW_PORT_BOUNDS=1

.PHONY: grade-views grade-views-check-bad

grade-views:
	$(MAKE) views $(GRADE_VIEW_VARS)

grade-views-check-bad:
	$(MAKE) views-check-bad $(GRADE_VIEW_VARS)
