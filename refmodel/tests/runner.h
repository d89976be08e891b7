#pragma once

#include <string>
#include <vector>

namespace runner {

struct TestCase {
  const char* name;
  void (*body)();
};

std::vector<TestCase>& registry();
void expect(bool condition, const char* text, const char* file, int line);

struct Register {
  Register(const char* name, void (*body)()) { registry().push_back(TestCase{name, body}); }
};

}  // namespace runner

#define TEST(name)                                                   \
  static void test_##name();                                         \
  static runner::Register register_##name(#name, test_##name);       \
  static void test_##name()

#define EXPECT(condition) runner::expect((condition), #condition, __FILE__, __LINE__)
