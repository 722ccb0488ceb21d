# HAND-OFF VIEWS
# The databases that are handed over, the fixed base at 770 MHz, the 800 MHz round on it and
# the 900 MHz and 1 GHz grades and the compact and dense derivatives each get a folder of views. The views are taken from the
# databases as they stand and never rebuild them, so build them first (make fix, make eco, make g900-finish, make g1000-finish,
# make compact-finish, make dense-finish).
FIX ?= build/fix
VIEWS ?= $(FIX)/views
VIEW_CORNERS = SS TT FF
VIEW_THREADS ?= 4
VIEW_PORT ?= rec_valid

# eco/fix.mk, eco/eco.mk and flow/grade.mk are read after this file, so their folders are set here as well. The name of its last round is only
# known once that file is read, so the ECO database is named in recipes alone.
ECO ?= build/eco
ECO_VIEWS ?= $(ECO)/views
G900 ?= build/g900
G900_VIEWS ?= $(G900)/views
G1000 ?= build/g1000
G1000_VIEWS ?= $(G1000)/views
COMPACT ?= build/compact
COMPACT_VIEWS ?= $(COMPACT)/views
DENSE ?= build/dense
DENSE_VIEWS ?= $(DENSE)/views

.PHONY: views views-fix views-eco views-900 views-1000 views-compact views-dense views-check-bad

# Arguments: views folder, database, name of files and libraries, corner, constraints, view, log.
define view_session
	@mkdir -p $(1)/work
	OMU_DATABASE=$(2) OMU_VIEWS=$(1) OMU_NAME=$(3) OMU_CORNER=$(4) OMU_SDC=$(5) OMU_VIEW=$(6) \
		$(LAYOUT) flow/views.tcl > $(1)/work/$(7).log 2>&1 || (tail -n 30 $(1)/work/$(7).log; exit 1)
	$(PYTHON) flow/check_log.py $(1)/work/$(7).log
endef

# Arguments: views folder, database without extension, name of files and libraries, functional constraints.
# The key holds the content of every file of the database, so that each view follows the database it came
# from, and sources.sha256 beside it lists them. Each Liberty view is a make job of its own. The LEF and the
# SDC of each mode are written at SS, whose libraries the driving cells of the constraints name.
define database_views
$(1)/%: private THREADS = $(VIEW_THREADS)

$(1)/work/views.key: $(4) constraints/shift.sdc flow/views.tcl FORCE
	@mkdir -p $$(@D)
	@sha256sum $(foreach kind,odb spef v def gds,$(2).$(kind)) $$(filter-out FORCE,$$^) > $$(@D)/sources.sha256
	@sha256sum < $$(@D)/sources.sha256 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F) of $(3) changed"; fi

$(1)/$(3)_%.lib: $(1)/work/views.key
	$$(call view_session,$(1),$(2),$(3),$$*,$(4),model,$(3)_$$*)

$(1)/$(3).lef $(1)/$(3)_func.sdc &: $(1)/work/views.key
	$$(call view_session,$(1),$(2),$(3),SS,$(4),func,$(3)_func)

$(1)/$(3)_shift.sdc: $(1)/work/views.key
	$$(call view_session,$(1),$(2),$(3),SS,constraints/shift.sdc,shift,$(3)_shift)

$(1)/$(3).%: $(1)/work/views.key
	cp $(2).$$* $$@

$(3)_libraries = $(foreach corner,$(VIEW_CORNERS),$(1)/$(3)_$(corner).lib)
$(3)_views = $$($(3)_libraries) $(1)/$(3).lef $(1)/$(3)_func.sdc $(1)/$(3)_shift.sdc \
	$(foreach kind,v spef def gds,$(1)/$(3).$(kind))
endef

$(eval $(call database_views,$(VIEWS),$(FIX)/late/final,omu,constraints/func.sdc))
$(eval $(call database_views,$(ECO_VIEWS),$$(ECO_FINAL),omu_eco,$(ECO)/func.sdc))
$(eval $(call database_views,$(G900_VIEWS),$(G900)/late/final,omu_900,$(G900)/func.sdc))
$(eval $(call database_views,$(G1000_VIEWS),$(G1000)/late/final,omu_1000,$(G1000)/func.sdc))
$(eval $(call database_views,$(COMPACT_VIEWS),$(COMPACT)/late/final,omu_compact,$(COMPACT)/func.sdc))
$(eval $(call database_views,$(DENSE_VIEWS),$(DENSE)/late/final,omu_dense,$(DENSE)/func.sdc))

# The Liberty views of one database are checked together, slowest corner first, so that the clock-to-output can
# be compared between corners. Each view must allow the clock periods of its database.
views-fix: $(omu_views)
	$(PYTHON) flow/check_views.py --name omu --port $(VIEW_PORT) --period clk_core=1298.7 --period pclk=10000 $(omu_libraries)
	ls -l $(VIEWS)

views-eco: $(omu_eco_views)
	$(PYTHON) flow/check_views.py --name omu_eco --port $(VIEW_PORT) --period clk_core=1250.0 --period pclk=10000 $(omu_eco_libraries)
	ls -l $(ECO_VIEWS)

views-900: $(omu_900_views)
	$(PYTHON) flow/check_views.py --name omu_900 --port $(VIEW_PORT) --period clk_core=1111.1 --period pclk=10000 $(omu_900_libraries)
	ls -l $(G900_VIEWS)

views-1000: $(omu_1000_views)
	$(PYTHON) flow/check_views.py --name omu_1000 --port $(VIEW_PORT) --period clk_core=1000.0 --period pclk=10000 $(omu_1000_libraries)
	ls -l $(G1000_VIEWS)

views-compact: $(omu_compact_views)
	$(PYTHON) flow/check_views.py --name omu_compact --port $(VIEW_PORT) --period clk_core=1250.0 --period pclk=10000 $(omu_compact_libraries)
	ls -l $(COMPACT_VIEWS)

views-dense: $(omu_dense_views)
	$(PYTHON) flow/check_views.py --name omu_dense --port $(VIEW_PORT) --period clk_core=1250.0 --period pclk=10000 $(omu_dense_libraries)
	ls -l $(DENSE_VIEWS)

views: views-fix views-eco views-900 views-1000 views-compact views-dense

# Must fail: the 770 MHz database's check with the slow view given again in place of the fast one, as a fast view that took
# the slow corner's clock-to-output would look, and its views judged against the 900 MHz grade's period.
views-check-bad: $(omu_libraries)
	! $(PYTHON) flow/check_views.py --name omu $(VIEWS)/omu_SS.lib $(VIEWS)/omu_TT.lib $(VIEWS)/omu_SS.lib \
		> $(VIEWS)/work/check_bad.log 2>&1
	cat $(VIEWS)/work/check_bad.log
	grep -q '^VIEWS FAIL .*clock-to-output' $(VIEWS)/work/check_bad.log
	! $(PYTHON) flow/check_views.py --name omu --period clk_core=1111.1 $(omu_libraries) > $(VIEWS)/work/check_period_bad.log 2>&1
	grep '^VIEWS FAIL clk_core needs' $(VIEWS)/work/check_period_bad.log
