# Reference model build
MODEL_BUILD    := $(BUILD)/model
MODEL_CXX      ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -iquote model/include
MODEL_LIB      := $(MODEL_BUILD)/libnarval.a
MODEL_TIMEOUT  ?= 600

MODEL_HEADERS    := $(sort $(wildcard model/include/*.h))
MODEL_SOURCES    := $(sort $(wildcard model/src/*.cpp))
MODEL_TEST_SRCS  := $(sort $(wildcard model/tests/test_*.cpp))
MODEL_TOOL_SRCS  := $(sort $(wildcard model/tools/*.cpp))

MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_TESTS   := $(patsubst model/tests/%.cpp,$(MODEL_BUILD)/tests/%,$(MODEL_TEST_SRCS))
MODEL_TOOLS   := $(patsubst model/tools/%.cpp,$(MODEL_BUILD)/bin/%,$(MODEL_TOOL_SRCS))

# Library objects rebuild together when any source, header or flag changes
MODEL_LIB_STAMP := $(call stamp,model-lib,$(MODEL_SOURCES) $(MODEL_HEADERS) mk/area-model.mk)

.PHONY: model-lib model-tests model-tools test-model

model-lib: $(MODEL_LIB)
model-tests: $(MODEL_TESTS)
model-tools: $(MODEL_TOOLS)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_LIB_STAMP)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS) $(MODEL_LIB_STAMP)
	@mkdir -p $(@D)
	rm -f $@
	ar rcs $@ $(MODEL_OBJECTS)

# Test and tool programs
# Each program gets its own stamp over its source and every header, so a
# header change recompiles it even when the library link alone would not.
define model_program
$(2): $(1) $(MODEL_LIB) $$(call stamp,model-$(notdir $(2)),$(1) $(MODEL_HEADERS) mk/area-model.mk)
	@mkdir -p $$(@D)
	$$(MODEL_CXX) $$(MODEL_CXXFLAGS) $(1) $(MODEL_LIB) -o $$@
endef
$(foreach source,$(MODEL_TEST_SRCS),$(eval $(call model_program,$(source),$(patsubst model/tests/%.cpp,$(MODEL_BUILD)/tests/%,$(source)))))
$(foreach source,$(MODEL_TOOL_SRCS),$(eval $(call model_program,$(source),$(patsubst model/tools/%.cpp,$(MODEL_BUILD)/bin/%,$(source)))))

# Run every model self-test
# A program passes only if it exits with zero and its last line reports no
# failures, so a crash, a time-out or a missing summary counts as a failure.
test-model: $(MODEL_TESTS) $(MODEL_TOOLS)
	@passed=0; failed=0; \
	if [ -z "$(MODEL_TESTS)" ]; then \
	  echo "test-model: no model/tests/test_*.cpp found"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	mkdir -p $(MODEL_BUILD)/logs; \
	for program in $(MODEL_TESTS); do \
	  name=$$(basename $$program); log=$(MODEL_BUILD)/logs/$$name.log; \
	  echo "test-model: running $$name"; \
	  status=0; timeout $(MODEL_TIMEOUT) $$program > $$log 2>&1 || status=$$?; \
	  summary=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [[ "$$summary" =~ ^[0-9]+\ passed,\ 0\ failed$$ ]]; then \
	    passed=$$((passed + 1)); echo "test-model: $$name ok ($$summary)"; \
	  else \
	    failed=$$((failed + 1)); tail -n 20 $$log; \
	    echo "test-model: $$name FAILED (exit $$status, last line '$$summary')"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

CI_TARGETS += test-model
