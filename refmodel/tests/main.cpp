#include <cstdio>

#include "runner.h"

namespace runner {

namespace {
int failures_in_test = 0;
}

std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

void expect(bool condition, const char* text, const char* file, int line) {
  if (condition) return;
  ++failures_in_test;
  std::printf("  %s:%d: expected %s\n", file, line, text);
}

}  // namespace runner

int main() {
  int passed = 0;
  int failed = 0;
  for (const runner::TestCase& test : runner::registry()) {
    runner::failures_in_test = 0;
    test.body();
    if (runner::failures_in_test == 0) {
      ++passed;
    } else {
      ++failed;
      std::printf("FAIL %s\n", test.name);
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
