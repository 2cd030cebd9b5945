# Hand-off view check

VIEW_DIR ?= $(HANDOFF_DIR)
VIEW_LAYOUT ?= $(FINAL_LAYOUT)
VIEW_SDC ?= $(HANDOFF_DIR)/func.sdc
VIEW_WORK = $(BUILD)/checks/views
VIEW_NAME ?= $(BLOCK)
view_session = VIEW_WORK=$(VIEW_WORK) VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEW_DIR) VIEW_NAME=$(VIEW_NAME) $(1) \
    $(call layout,scripts/check_views.tcl)

.PHONY: check-views

# Time the final layout at each corner with the hand-off constraints, then read the abstract and each
# timing view with a one-instance top, one session a corner, and hold them to the RTL's ports and the
# layout's own figures
check-views:
	rm -rf $(VIEW_WORK)
	@mkdir -p $(BUILD)/logs
	@for corner in $(SIGNOFF_CORNERS); do \
	    $(call view_session,VIEW_STEP=layout VIEW_CORNER=$$corner) 2>&1 | tee $(BUILD)/logs/check_views_layout_$$corner.log || exit 2; \
	done
	@passed=0; failed=0; \
	for corner in $(SIGNOFF_CORNERS); do \
	    if $(call view_session,VIEW_STEP=views VIEW_CORNER=$$corner) 2>&1 | tee $(BUILD)/logs/check_views_$$corner.log; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "check-views: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
