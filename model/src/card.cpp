// ===========================================================================
// card.cpp : add path, line loopback and drop output timing
// ===========================================================================
#include "card.h"

#include <algorithm>
#include <stdexcept>
#include <string>

#include "ethernet.h"

namespace mapper {

static uint64_t absolute(uint64_t now, uint32_t time)
{
    return uint64_t(int64_t(now) + int32_t(time - uint32_t(now)));
}

static int data_words(int length)
{
    return (length + 7) / 8;
}

static std::vector<uint8_t> frame_bytes(const FrameInput& input)
{
    FrameContent content;
    content.length = input.length;
    content.seed = input.seed;
    return build_frame(content);
}

Card::Card(const CardTiming& timing) : timing_(timing)
{
    // The far end is this card: sender_now is the core time less the line
    // delay, on the received time's own origin.
    const uint64_t delay = uint64_t(timing.line_delay);
    const uint32_t origin = timing.receive_origin;
    for (int port = 0; port < kPorts; ++port) {
        egress_.emplace_back([delay, origin](uint64_t time) {
            return uint32_t(time - delay + origin) & kTimeMask;
        });
        egress_.back().set_shared_guard(timing.shared_guard);
        egress_.back().set_deferral_limit(timing.deferral_limit);
        egress_.back().on_sent = [this](const EgressPort::Sent& sent) {
            FrameResult& result = frames_[sent.tag];
            result.delivered = sent.end;
            result.held = sent.held;
            result.held_late = sent.late;
        };
    }
    demapper_.set_hold_delay(timing.hold_delay);
    scheduler_.set_grant_limit(timing.grant_limit);
    scheduler_.set_word_limit(timing.grant_word_limit);
    scheduler_.set_depths(timing.guaranteed_depth, timing.cap_depth);
    scheduler_.set_credit_limit(timing.credit_limit);
    scheduler_.set_release_latency(timing.release_latency);
    std::fill(line_payload_, line_payload_ + kPayloadWords, 0);
    std::fill(line_boundary_, line_boundary_ + kPayloadWords, false);
}

void Card::add_frame(const FrameInput& frame)
{
    if ((frame.time & 1) == 0)
        throw std::invalid_argument("admission at even cycle " + std::to_string(frame.time));
    inputs_.push_back(frame);
    sorted_ = false;
}

void Card::add_host(const HostInput& host)
{
    hosts_.push_back(host);
    sorted_ = false;
}

// ---------------------------------------------------------------------------
// Host and admission
// ---------------------------------------------------------------------------
void Card::host_operation(uint64_t now, const HostInput& host)
{
    HeadTiming head;
    Refusal refusal = Refusal::none;
    const int old_port = flow_table_.record(host.flow).config.port;

    switch (host.kind) {
    case HostKind::configure:
        refusal = flow_table_.configure(now, host.flow, host.config, &head);
        if (refusal == Refusal::none) {
            demapper_.set_route(host.flow, host.config.enable, host.config.port, host.hold);
            routes_[size_t(host.flow)] = Route{host.config.enable, host.config.port, host.hold};
        }
        break;
    case HostKind::rate:
        refusal = flow_table_.write_rate(now, host.flow, int(host.value), &head);
        break;
    case HostKind::clear:
        refusal = flow_table_.clear_stop(now, host.flow);
        break;
    case HostKind::route:
        demapper_.set_route(host.flow, host.enable, int(host.value), host.hold);
        routes_[size_t(host.flow)] = Route{host.enable, int(host.value), host.hold};
        break;
    case HostKind::stop:
        flow_table_.stop(now, host.flow, &head);
        break;
    case HostKind::burst:
        flow_table_.write_burst(now, host.flow, uint32_t(host.value));
        break;
    case HostKind::level:
        flow_table_.write_level(now, host.flow, host.value);
        break;
    }
    host_results_.emplace_back(host, refusal);

    const int new_port = flow_table_.record(host.flow).config.port;
    scheduler_.set_port_rate(now, new_port, flow_table_.port_rate(new_port));
    if (old_port != new_port)
        scheduler_.set_port_rate(now, old_port, flow_table_.port_rate(old_port));
    send_head(now, head);
}

void Card::admission(uint64_t now, size_t index)
{
    FrameResult& result = frames_[index];
    const FrameInput& input = result.input;

    result.cause = flow_table_.admit(now, input.flow, input.length, index);
    result.port = flow_table_.record(input.flow).config.port;
    if (result.cause != Cause::accepted)
        return;

    write_free_ = std::max(write_free_, now) +
                  uint64_t(stored_words(input.length) * timing_.write_cycles_per_word);
    commits_.emplace_back(write_free_ + uint64_t(timing_.commit_latency), index);
}

void Card::send_head(uint64_t now, const HeadTiming& head)
{
    if (!head.valid)
        return;
    scheduler_.update_head(now, head);
    if (head.remove)
        return;
    FrameResult& result = frames_[size_t(head.tag)];
    result.eligible = absolute(now, head.eligible);
    result.release = absolute(now, head.release);
    result.deadline = absolute(now, head.deadline);
}

// ---------------------------------------------------------------------------
// Grant and frame FIFO
// ---------------------------------------------------------------------------
void Card::grant(uint64_t now, int flow)
{
    QueuedFrame frame;
    HeadTiming next;
    if (!flow_table_.grant(now, flow, &frame, &next))
        throw std::logic_error("grant of a flow without a waiting head");

    FrameResult& result = frames_[size_t(frame.tag)];
    result.grant = now;

    Granted granted;
    granted.frame = size_t(frame.tag);
    granted.words = data_words(frame.length);
    granted.start = now + uint64_t(timing_.read_latency);
    reading_.push_back(granted);
    send_head(now, next);
}

void Card::load_frames(uint64_t now)
{
    if (next_read_ >= reading_.size())
        return;
    Granted& granted = reading_[next_read_];
    const uint64_t start = std::max(granted.start, read_free_);
    if (now < start || (now - start) % uint64_t(timing_.read_cycles_per_word) != 0)
        return;
    if (fifo_words_ >= timing_.frame_fifo_words)
        return;

    granted.loaded += 1;
    fifo_words_ += 1;
    if (granted.loaded < granted.words)
        return;

    frames_[granted.frame].ready = now;
    ready_.push_back(granted.frame);
    read_free_ = now + 1;
    next_read_ += 1;
}

// ---------------------------------------------------------------------------
// Encapsulator and line
// ---------------------------------------------------------------------------
void Card::payload_word(uint64_t now)
{
    uint64_t word = 0;
    bool boundary = false;

    if (sending_) {
        word = sending_words_[sending_index_++];
        fifo_words_ -= 1;
        if (sending_index_ == sending_words_.size()) {
            sending_ = false;
            frames_[sending_frame_].line_end = now;
            arrive_far_end(now, sending_frame_);
        }
    } else if (next_ready_ < ready_.size()) {
        sending_frame_ = ready_[next_ready_++];
        FrameResult& result = frames_[sending_frame_];
        const FrameInput& input = result.input;

        // The header's first bit leaves in the line word of this cycle.
        result.stamp = stamp_code(result.deadline, now);
        if (input.content) {
            sending_words_ = encapsulator_.encapsulate(input.flow, frame_bytes(input),
                                                       input.errored, result.stamp);
        } else {
            sending_words_.assign(size_t(1 + data_words(input.length)), 0);
            sending_words_[0] = make_header(
                encapsulator_.next_header(input.flow, input.length, input.errored, result.stamp));
        }
        result.sequence = int((sending_words_[0] >> 37) & kSequenceMask);
        result.line_start = now;
        scheduler_.frame_started(input.length);
        word = sending_words_[0];
        sending_index_ = 1;
        sending_ = true;
        boundary = true;
    } else {
        boundary = true;
        idle_words += 1;
        if (scheduler_.outstanding() > 0)
            idle_waiting += 1;
        else if (scheduler_.has_released())
            idle_blocked += 1;
    }

    if (timing_.build_line && line_index_ < kPayloadWords) {
        line_payload_[line_index_] = word;
        line_boundary_[line_index_] = boundary;
        line_index_ += 1;
    }
}

void Card::line_frame_end(uint64_t now)
{
    const LineFrame frame = framer_.build(line_payload_, line_boundary_, false);
    line_index_ = 0;
    line_frames += 1;

    const uint64_t first = now + 1 - kLineFrameWords;
    for (int cycle = 0; cycle < kLineFrameWords; ++cycle) {
        if (line_observer)
            line_observer(first + uint64_t(cycle), frame[size_t(cycle)]);
        deframer_.push(frame[size_t(cycle)]);
    }
    const std::vector<PayloadWord> words = deframer_.take();
    if (!words.empty() && first_deframed == kNever)
        first_deframed = first;
    for (const PayloadWord& word : words)
        demapper_.push(word, deframer_.in_frame());
    for (DropFrame& drop : demapper_.take())
        drop_output_.push_back(std::move(drop));
}

void Card::arrive_far_end(uint64_t now, size_t index)
{
    FrameResult& result = frames_[index];
    const int flow = result.input.flow;
    const Route& route = routes_[size_t(flow)];

    // The barrier bit changes only with a frame written into a buffer, so a
    // refused frame cannot let a later held frame pass an unheld one.
    const bool barrier = route.hold && previous_clear_[size_t(flow)];
#ifdef PLANT_ERROR_BARRIER
    previous_clear_[size_t(flow)] = !route.hold;
#endif
    if (!route.enable) {
        result.route_drop = true;
        return;
    }
    const int port = route.port;
    result.port = port;

    EgressFrame frame;
    frame.tag = index;
    frame.flow = flow;
    frame.length = result.input.length;
    frame.hold = route.hold;
    frame.stamp_ok = result.stamp != kStampOutOfRange;
    frame.barrier = barrier;
    result.barrier = barrier;
    const uint32_t received = uint32_t(result.line_start + timing_.receive_origin) & kTimeMask;
    frame.playout = playout_time(received, result.stamp, timing_.hold_delay);
    if (frame.hold && !frame.stamp_ok)
        stamp_range_errors += 1;

    // Header word and last word at the far end, one line delay later
    const uint64_t delay = uint64_t(timing_.line_delay);
    EgressPort& egress = egress_[size_t(port)];
    if (!egress.start_frame(result.line_start + delay, frame)) {
        result.egress_drop = true;
        return;
    }
    egress.commit(now + delay);
    previous_clear_[size_t(flow)] = !route.hold;
}

// ---------------------------------------------------------------------------
// Event loop
// ---------------------------------------------------------------------------
uint64_t Card::next_event(uint64_t now) const
{
    uint64_t next = kNever;
    if (next_host_ < hosts_.size())
        next = std::min(next, hosts_[next_host_].time);
    if (next_input_ < inputs_.size())
        next = std::min(next, inputs_[next_input_].time);
    if (next_commit_ < commits_.size())
        next = std::min(next, commits_[next_commit_].first);
    if (scheduler_.has_waiting())
        next = std::min(next, scheduler_.next_release_time());
    if (scheduler_.has_released() && scheduler_.outstanding() < scheduler_.grant_limit())
        next = now + 1;
    if (next_read_ < reading_.size())
        next = now + 1;

    const bool encapsulating = sending_ || next_ready_ < ready_.size();
    if (encapsulating || timing_.build_line) {
        uint64_t cycle = now + 1;
        while (!payload_taken(int(cycle % kLineFrameWords)) &&
               !(timing_.build_line && cycle % kLineFrameWords == kLineFrameWords - 1))
            ++cycle;
        next = std::min(next, cycle);
    }
    return std::max(next, now + 1);
}

void Card::run(uint64_t end)
{
    if (!sorted_) {
        auto by_time = [](const auto& a, const auto& b) { return a.time < b.time; };
        std::stable_sort(inputs_.begin() + long(next_input_), inputs_.end(), by_time);
        std::stable_sort(hosts_.begin() + long(next_host_), hosts_.end(), by_time);
        for (size_t index = next_input_ + 1; index < inputs_.size(); ++index)
            if (inputs_[index].time == inputs_[index - 1].time)
                throw std::invalid_argument("two admissions in cycle " +
                                            std::to_string(inputs_[index].time));
        sorted_ = true;
    }

    uint64_t now = current_;
    while (now <= end) {
        while (next_host_ < hosts_.size() && hosts_[next_host_].time <= now)
            host_operation(now, hosts_[next_host_++]);

        while (next_input_ < inputs_.size() && inputs_[next_input_].time <= now) {
            FrameResult result;
            result.input = inputs_[next_input_++];
            frames_.push_back(result);
            admission(now, frames_.size() - 1);
        }

        while (next_commit_ < commits_.size() && commits_[next_commit_].first <= now) {
            const size_t index = commits_[next_commit_++].second;
            HeadTiming head;
            frames_[index].commit = now;
            flow_table_.commit(now, frames_[index].input.flow, &head);
            send_head(now, head);
        }

        scheduler_.advance(now);
        const int flow = scheduler_.arbitrate(now);
        if (flow >= 0)
            grant(now, flow);
        load_frames(now);

        const int cycle = int(now % kLineFrameWords);
        if (payload_taken(cycle))
            payload_word(now);
        if (timing_.build_line && cycle == kLineFrameWords - 1)
            line_frame_end(now);

        now = next_event(now);
    }
    current_ = std::min(now, end + 1);
    for (EgressPort& egress : egress_)
        egress.advance(end + 1);
}

}  // namespace mapper
