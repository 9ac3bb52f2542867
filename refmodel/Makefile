# Reference model library and its tests

BUILD_DIR ?= ../build/refmodel
CASES_DIR ?= ../tests/cases

CXX = g++
FLAGS := -O2 -std=c++17 -Wall -Wextra -fPIC $(CXXFLAGS)
ARFLAGS = rcs

MODEL_SOURCES := arithmetic.cpp checkers.cpp segment.cpp receive.cpp link.cpp flat_api.cpp overrun.cpp stamps.cpp
TEST_SOURCES := tests/main.cpp tests/case_runner.cpp tests/property_tests.cpp

MODEL_OBJECTS := $(MODEL_SOURCES:%.cpp=$(BUILD_DIR)/%.o)
TEST_OBJECTS := $(TEST_SOURCES:%.cpp=$(BUILD_DIR)/%.o)
LIBRARY := $(BUILD_DIR)/libantwren_model.a
TEST_BINARY := $(BUILD_DIR)/model_tests

.PHONY: all lib test objects clean

all: lib

lib: $(LIBRARY)

# absolute paths of the model objects, for a testbench link line
objects: $(MODEL_OBJECTS)
	@echo $(abspath $(MODEL_OBJECTS))

test: $(TEST_BINARY)
	$(TEST_BINARY) $(CASES_DIR)

$(LIBRARY): $(MODEL_OBJECTS)
	$(AR) $(ARFLAGS) $@ $^

$(TEST_BINARY): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(FLAGS) -o $@ $(TEST_OBJECTS) $(LIBRARY)

$(BUILD_DIR)/%.o: %.cpp antwren_model.h tests/tally.h
	@mkdir -p $(dir $@)
	$(CXX) $(FLAGS) -I. -c $< -o $@

clean:
	rm -f $(MODEL_OBJECTS) $(TEST_OBJECTS) $(LIBRARY) $(TEST_BINARY)
