// ===========================================================================
// measure.cpp : lateness and delivered-rate window error
// ===========================================================================
#include "measure.h"

#include <algorithm>
#include <limits>

namespace mapper {

Lateness line_lateness(const std::vector<FrameResult>& frames, uint64_t end, int flow_first,
                       int flow_last)
{
    Lateness result;
    result.worst = std::numeric_limits<int64_t>::min();
    result.best = std::numeric_limits<int64_t>::max();
    for (const FrameResult& frame : frames) {
        if (frame.cause != Cause::accepted)
            continue;
        if (frame.input.flow < flow_first || frame.input.flow > flow_last)
            continue;
        if (frame.line_end == kNever) {
            if (frame.deadline != kNever && frame.deadline < end)
                result.missing += 1;
            continue;
        }
        const int64_t late = int64_t(frame.line_end) - int64_t(frame.deadline);
        result.frames += 1;
        if (late > result.worst) {
            result.worst = late;
            result.worst_flow = frame.input.flow;
        }
        result.best = std::min(result.best, late);
    }
    if (result.frames == 0)
        result.worst = result.best = 0;
    return result;
}

WindowError window_error(const std::vector<FrameResult>& frames, int flow, int step,
                         uint64_t first, uint64_t last, uint64_t length)
{
    std::vector<std::pair<uint64_t, int64_t>> deliveries;
    for (const FrameResult& frame : frames)
        if (frame.input.flow == flow && frame.delivered != kNever)
            deliveries.emplace_back(frame.delivered, frame.input.length + kLayerOneExtra);
    std::sort(deliveries.begin(), deliveries.end());

    std::vector<int64_t> prefix(deliveries.size() + 1, 0);
    for (size_t index = 0; index < deliveries.size(); ++index)
        prefix[index + 1] = prefix[index] + deliveries[index].second;

    // Bytes delivered in [start, start + length)
    auto bytes_in = [&](uint64_t start) {
        auto lower = std::lower_bound(deliveries.begin(), deliveries.end(),
                                      std::make_pair(start, int64_t(-1)));
        auto upper = std::lower_bound(deliveries.begin(), deliveries.end(),
                                      std::make_pair(start + length, int64_t(-1)));
        return prefix[size_t(upper - deliveries.begin())] - prefix[size_t(lower - deliveries.begin())];
    };

    // The count only changes where a delivery enters or leaves the window.
    std::vector<uint64_t> starts = {first};
    if (last >= first + length)
        starts.push_back(last - length);
    for (const auto& delivery : deliveries) {
        starts.push_back(delivery.first);
        starts.push_back(delivery.first + 1);
        if (delivery.first + 1 >= length) {
            starts.push_back(delivery.first + 1 - length);
            if (delivery.first >= length)
                starts.push_back(delivery.first - length);
        }
    }

    // Contract bytes in the window: k x 2 Mb/s, 0.002 k bytes per cycle
    const double contract = double(step) * double(length) / 500.0;

    WindowError result;
    result.deliveries = long(deliveries.size());
    bool any = false;
    for (uint64_t start : starts) {
        if (start < first || start + length > last)
            continue;
        const int64_t error = bytes_in(start) - int64_t(contract + 0.5);
        if (!any) {
            result.low = result.high = error;
            any = true;
        }
        result.low = std::min(result.low, error);
        result.high = std::max(result.high, error);
        result.windows_from += 1;
    }
    return result;
}

}  // namespace mapper
