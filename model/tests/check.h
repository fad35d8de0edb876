// ===========================================================================
// check.h : unit test registration and checks
// ===========================================================================
#ifndef MAPPER_MODEL_CHECK_H
#define MAPPER_MODEL_CHECK_H

#include <sstream>
#include <type_traits>
#include <string>
#include <vector>

namespace check {

struct Failure {
    std::string message;
};

struct Test {
    const char* name;
    void (*body)();
};

std::vector<Test>& registry();

struct Register {
    Register(const char* name, void (*body)()) { registry().push_back(Test{name, body}); }
};

// Notes printed under the test's result line
void note(const std::string& text);

template <typename T>
void print(std::ostream& stream, const T& value)
{
    if constexpr (std::is_enum<T>::value)
        stream << static_cast<long long>(value);
    else
        stream << value;
}

template <typename A, typename B>
void equal(const A& actual, const B& expected, const char* what, const char* file, int line)
{
    if (actual == expected)
        return;
    std::ostringstream text;
    text << file << ":" << line << ": " << what << ": got ";
    print(text, actual);
    text << ", expected ";
    print(text, expected);
    throw Failure{text.str()};
}

inline void that(bool condition, const std::string& what, const char* file, int line)
{
    if (condition)
        return;
    std::ostringstream text;
    text << file << ":" << line << ": " << what;
    throw Failure{text.str()};
}

}  // namespace check

#define TEST(name)                                              \
    static void name();                                         \
    static check::Register register_##name(#name, name);        \
    static void name()

#define CHECK(condition) check::that((condition), #condition, __FILE__, __LINE__)
#define CHECK_MSG(condition, text) check::that((condition), (text), __FILE__, __LINE__)
#define CHECK_EQ(actual, expected) \
    check::equal((actual), (expected), #actual, __FILE__, __LINE__)

#endif
