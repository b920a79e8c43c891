ifndef stage_key_root
stage_key_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
stage_key_script := $(stage_key_root)/flow/scripts/stage_key.tcl

# A keyed output depends on its key file alone. The key file's rule runs on every call,
# hashes the file's prerequisites with the values of the variables named, and writes the
# key file only when that text changes, so that a new date on an unchanged input reruns
# nothing and a changed input reruns every output whose key lists it. A rule takes a key
# with $(eval $(call stage_key,OUTPUT,INPUTS,VALUES)) and names no prerequisites itself;
# more inputs can be added as prerequisites of OUTPUT.key. The key is written before the
# recipe runs, so a recipe that fails must leave its output missing or older than the key,
# or the next call takes the output as made.
.PHONY: stage-key-always
stage-key-always:

stage_key_quote = '$(subst ','\'',$(1))'

# $(1) key file, $(2) input files, $(3) names of the make variables whose values count,
# $(4) targets made first, in order, $(5) outputs, the oldest of which gives an adopted key
# its date, $(6) command run before a changed key is written, and while an output is missing
define stage_key_file
$(1): $(2) stage-key-always $(if $(4),$(if $(filter adopt,$(STAGE_KEY_MODE)),,| $(4)))
	+@tclsh $(stage_key_script) -root $(stage_key_root) $(addprefix -output ,$(5)) \
	  $$(foreach name,$$(stage_key_values),-value $$(call stage_key_quote,$$(name)=$$($$(name)))) \
	  $$(if $$(stage_key_command),-do $$(call stage_key_quote,$$(stage_key_command))) \
	  $(if $(STAGE_KEY_MODE),-$(STAGE_KEY_MODE)) $$@ $$(filter-out stage-key-always,$$^)
$(1): private stage_key_values = $(3)
$(1): private stage_key_command = $(6)
stage_keys += $(1)
stage_key_outputs += $(5)
endef

# The key file lies beside output $(1), or beside the first of outputs $(1) that one recipe
# writes together.
define stage_key
$(1): $(firstword $(1)).key
$(call stage_key_file,$(firstword $(1)).key,$(2),$(3),$(4),$(1))
endef

# Files that the recipe of output $(1) writes beside it, $(2). A rule that reads one of
# them, such as a GDS merge from the DEF, then makes the output first, also in a clean
# build, where those files do not exist yet.
define stage_key_byproducts
$(2): $(1)
	@test -f $$@
endef

# An output that a recipe changes in place keeps a key of what it holds afterwards.
# $(1) output
stage_key_refresh = tclsh $(stage_key_script) -root $(stage_key_root) -output $(1) -refresh $(1).key

# the files that the keys in folder $(1) hash, for the flow's make to take as old (-o)
stage_key_old = $(foreach path,$(shell sed -n 's/^file [0-9a-f]*  //p' $(wildcard $(1)/*) /dev/null | sort -u), \
                  -o $(if $(filter /%,$(path)),$(path),$(stage_key_root)/$(path)))

# Adoption of a finished build. Each output that exists gets the key of its inputs as they
# are now, dated as the output. Nothing is checked against the inputs that made it, so
# adopt only a build that is complete and was made from the sources of this checkout.
.PHONY: stage-keys-adopt
stage-keys-adopt:
	$(MAKE) --no-print-directory -k STAGE_KEY_MODE=adopt $(addprefix -o ,$(stage_key_outputs)) $(stage_keys)
endif
