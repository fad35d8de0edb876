// ===========================================================================
// top_tb.cpp : runs top-level cases, one process each
// ===========================================================================
#include <sys/wait.h>
#include <unistd.h>

#include <csignal>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "bench.h"
#include "selftest.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {

std::string coverage_directory;

struct Child {
    pid_t       pid = 0;
    int         pipe = -1;
    std::string name;
    std::string output;
    bool        done = false;
    int         status = 0;
};

std::string base_name(const std::string& path)
{
    const size_t slash = path.rfind('/');
    return slash == std::string::npos ? path : path.substr(slash + 1);
}

// Child: one case, one line on the pipe, exit status 0 only on a pass
[[noreturn]] void run_case(const std::string& path, int pipe, unsigned seconds)
{
    alarm(seconds);
    std::string line;
    bool passed = false;
    try {
        bench::Bench bench(path);
        passed = bench.run();
        line = passed ? bench.summary() : bench.report().first();
#if VM_COVERAGE
        // The child leaves by _exit, so its counts are written here.
        if (!coverage_directory.empty()) {
            std::string name = base_name(path);
            if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0)
                name.resize(name.size() - 4);
            Verilated::threadContextp()->coveragep()->write(coverage_directory + "/" + name +
                                                            ".dat");
        }
#endif
    } catch (const std::exception& error) {
        line = error.what();
    }
    line += "\n";
    std::fflush(nullptr);
    if (write(pipe, line.data(), line.size()) < 0)
        _exit(3);
    _exit(passed ? 0 : 1);
}

void usage()
{
    std::fprintf(stderr, "usage: top_tb [-j JOBS] [-t SECONDS] [-r DIRECTORY] [-c DIRECTORY] CASE... | "
                         "top_tb --selftest\n");
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc == 2 && std::strcmp(argv[1], "--selftest") == 0)
        return bench::run_selftest();

    int jobs = 1;
    unsigned seconds = 300;
    std::vector<std::string> paths;
    for (int index = 1; index < argc; ++index) {
        if (std::strcmp(argv[index], "-j") == 0 && index + 1 < argc)
            jobs = std::max(1, std::atoi(argv[++index]));
        else if (std::strcmp(argv[index], "-t") == 0 && index + 1 < argc)
            seconds = unsigned(std::atoi(argv[++index]));
        else if (std::strcmp(argv[index], "-r") == 0 && index + 1 < argc)
            bench::set_record_directory(argv[++index]);
        else if (std::strcmp(argv[index], "-c") == 0 && index + 1 < argc)
            coverage_directory = argv[++index];
        else if (argv[index][0] == '-') {
            usage();
            return 2;
        } else
            paths.push_back(argv[index]);
    }
#if !VM_COVERAGE
    if (!coverage_directory.empty()) {
        std::fprintf(stderr, "top_tb: -c needs a bench built with --coverage-line\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
#endif
    if (paths.empty()) {
        usage();
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    std::vector<Child> children(paths.size());
    size_t started = 0;
    size_t finished = 0;
    size_t printed = 0;
    int running = 0;
    int passed = 0;
    int failed = 0;

    while (finished < paths.size()) {
        while (running < jobs && started < paths.size()) {
            int fds[2];
            if (pipe(fds) != 0) {
                std::perror("pipe");
                return 1;
            }
            std::fflush(stdout);
            const pid_t pid = fork();
            if (pid == 0) {
                close(fds[0]);
                run_case(paths[started], fds[1], seconds);
            }
            close(fds[1]);
            children[started].pid = pid;
            children[started].pipe = fds[0];
            children[started].name = base_name(paths[started]);
            started += 1;
            running += 1;
        }

        int status = 0;
        const pid_t pid = wait(&status);
        if (pid < 0)
            break;
        for (Child& child : children) {
            if (child.pid != pid || child.done)
                continue;
            char buffer[4096];
            ssize_t count;
            while ((count = read(child.pipe, buffer, sizeof(buffer))) > 0)
                child.output.append(buffer, size_t(count));
            close(child.pipe);
            child.done = true;
            child.status = status;
            running -= 1;
            finished += 1;
        }

        // Results in case order
        while (printed < children.size() && children[printed].done) {
            Child& child = children[printed++];
            std::string text = child.output;
            while (!text.empty() && text.back() == '\n')
                text.pop_back();
            const bool ok = WIFEXITED(child.status) && WEXITSTATUS(child.status) == 0;
            if (!ok && text.empty())
                text = WIFSIGNALED(child.status) && WTERMSIG(child.status) == SIGALRM
                           ? "time-out"
                           : "crashed";
            std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", child.name.c_str(), text.c_str());
            std::fflush(stdout);
            (ok ? passed : failed) += 1;
        }
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
