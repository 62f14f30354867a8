# Bit-exact model build

BUILD := ../build/model
CXX := g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CPPFLAGS := -Iinclude -I. -MMD -MP

# Library sources, picked up from every source folder, and the study inputs
# and meters that the closed-loop testbench shares
LIB_SRC := $(wildcard src/*.cpp pa/*.cpp lms/*.cpp) study/study.cpp
LIB_OBJ := $(LIB_SRC:%.cpp=$(BUILD)/obj/%.o)
LIB := $(BUILD)/libtxc.a

TEST_SRC := $(wildcard tests/*.cpp)
TEST_OBJ := $(TEST_SRC:%.cpp=$(BUILD)/obj/%.o)
TEST_BIN := $(BUILD)/txc_tests

STUDY_SRC := $(filter-out $(LIB_SRC),$(wildcard study/*.cpp))
STUDY_BIN := $(STUDY_SRC:study/%.cpp=$(BUILD)/study/%)

DRIVER := $(BUILD)/txc

.PHONY: all test study params clean
.SECONDARY:

all: $(LIB) $(DRIVER) $(STUDY_BIN)

$(BUILD)/obj/%.o: %.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIB): $(LIB_OBJ)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(DRIVER): $(BUILD)/obj/driver/txc.o $(LIB)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(TEST_BIN): $(TEST_OBJ) $(LIB)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/study/%: $(BUILD)/obj/study/%.o $(LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(TEST_BIN)
	$(TEST_BIN)

study: $(STUDY_BIN)

# Regenerate the default parameter file
params: $(DRIVER)
	$(DRIVER) default-params --out params/default.txt

clean:
	rm -rf $(BUILD)

-include $(wildcard $(BUILD)/obj/*/*.d)
