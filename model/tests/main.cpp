// ===========================================================================
// main.cpp : unit test runner
// ===========================================================================
#include <cstdio>
#include <cstring>
#include <exception>

#include "check.h"

namespace check {

std::vector<Test>& registry()
{
    static std::vector<Test> tests;
    return tests;
}

static std::vector<std::string> notes;

void note(const std::string& text)
{
    notes.push_back(text);
}

}  // namespace check

int main(int argc, char** argv)
{
    int passed = 0;
    int failed = 0;
    for (const check::Test& test : check::registry()) {
        if (argc > 1 && std::strstr(test.name, argv[1]) == nullptr)
            continue;
        check::notes.clear();
        std::string failure;
        try {
            test.body();
        } catch (const check::Failure& error) {
            failure = error.message;
        } catch (const std::exception& error) {
            failure = std::string("exception: ") + error.what();
        } catch (...) {
            failure = "unknown exception";
        }
        if (failure.empty()) {
            std::printf("PASS %s\n", test.name);
            passed += 1;
        } else {
            std::printf("FAIL %s: %s\n", test.name, failure.c_str());
            failed += 1;
        }
        for (const std::string& text : check::notes)
            std::printf("     %s\n", text.c_str());
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
