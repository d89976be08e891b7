BUILD ?= $(abspath $(CURDIR)/../build/refmodel)

CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
ARFLAGS  := rcs

SOURCES      := send_buffer.cpp segmenter.cpp checker.cpp
TEST_SOURCES := $(wildcard tests/*.cpp)
OBJECTS      := $(addprefix $(BUILD)/,$(SOURCES:.cpp=.o))
TEST_OBJECTS := $(addprefix $(BUILD)/,$(TEST_SOURCES:.cpp=.o))

.PHONY: all lib test clean

all: lib

lib: $(BUILD)/librefmodel.a

$(BUILD)/librefmodel.a: $(OBJECTS)
	$(AR) $(ARFLAGS) $@ $^

$(BUILD)/%.o: %.cpp refmodel.h tests/runner.h
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -I. -c $< -o $@

$(BUILD)/refmodel_tests: $(TEST_OBJECTS) $(BUILD)/librefmodel.a
	$(CXX) $(CXXFLAGS) -o $@ $(TEST_OBJECTS) $(BUILD)/librefmodel.a

test: $(BUILD)/refmodel_tests
	$(BUILD)/refmodel_tests

clean:
	rm -rf $(BUILD)/*.o $(BUILD)/tests $(BUILD)/librefmodel.a $(BUILD)/refmodel_tests
