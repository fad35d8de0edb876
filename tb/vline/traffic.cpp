// ===========================================================================
// traffic.cpp : sent frames, payload queue and framer model
// ===========================================================================
#include "traffic.h"

namespace vline {

// ---------------------------------------------------------------------------
// Frames
// ---------------------------------------------------------------------------
uint64_t header_word(int flow, int length, int sequence, bool errored, int stamp)
{
    uint64_t word = 0;
    word |= uint64_t(flow & 0x3FF) << 16;
    word |= uint64_t(length & 0x7FF) << 26;
    word |= uint64_t(sequence & kSequenceMask) << 37;
    word |= uint64_t(errored ? 1 : 0) << 49;
    word |= uint64_t(stamp & 0x3FFF) << 50;
    return word | mapper::header_crc(word);
}

// The difference is read as a signed 24-bit value, and floor division by 4
// rounds negative values down.
int stamp_code(uint32_t deadline, uint32_t departure)
{
    int32_t difference = int32_t((deadline - departure) << 8) >> 8;
    if (difference < -kStampLimit || difference > kStampLimit)
        return kStampOutside;
    const int quarter = difference >= 0 ? difference / 4 : -((-difference + 3) / 4);
    return quarter & 0x3FFF;
}

int stamp_value(int code)
{
    return (code & 0x2000) ? (code & 0x3FFF) - 0x4000 : code & 0x3FFF;
}

uint32_t received_time(int64_t frame, int word)
{
    return uint32_t(1000 * frame + mapper::kOverheadWords + 64 * word / 20) & kTimeMask;
}

SentFrame& FrameFactory::make(int flow, int length, bool errored, Fault fault, int stamp)
{
    frames_.emplace_back();
    SentFrame& frame = frames_.back();
    frame.serial = uint32_t(frames_.size() - 1);
    frame.flow = flow;
    frame.length = length;
    frame.errored = errored;
    frame.fault = fault;
    frame.sequence = sequence_[size_t(flow)];
    frame.stamp = stamp & 0x3FFF;
    sequence_[size_t(flow)] = (frame.sequence + 1) & kSequenceMask;

    frame.bytes.resize(size_t(length));
    for (auto& byte : frame.bytes)
        byte = uint8_t(random_());
    for (int index = 0; index < 4; ++index)
        frame.bytes[size_t(index)] = uint8_t(frame.serial >> (8 * index));
    frame.words = mapper::pack_words(frame.bytes);

    int field = length;
    switch (fault) {
    case Fault::length_low:  field = 63;   break;
    case Fault::length_high: field = 1523; break;
    case Fault::length_zero: field = 0;    break;
    default: break;
    }
    frame.header = header_word(flow, field, frame.sequence, errored, frame.stamp);
    if (fault == Fault::crc)
        frame.header ^= 1u << (random_() % 16);
    return frame;
}

int random_length(std::mt19937_64& random)
{
    static const int edges[] = {64, 65, 71, 72, 73, 127, 128, 1513, 1518, 1520, 1521, 1522};
    const int pick = int(random() % 10);
    if (pick < 3)
        return edges[random() % 12];
    if (pick < 6)
        return 64 + int(random() % 200);
    return 64 + int(random() % 1459);
}

int random_flow(std::mt19937_64& random)
{
    static const int flows[] = {0, 1, 2, 3, 5, 8, 255, 256, 512, 1022, 1023};
    return flows[random() % 11];
}

// ---------------------------------------------------------------------------
// Payload queue
// ---------------------------------------------------------------------------
void PayloadQueue::push(SentFrame& frame)
{
    const int64_t serial = frame.serial;
    entries_.push_back(Entry{frame.header, true, serial, -1});
    for (size_t index = 0; index < frame.words.size(); ++index)
        entries_.push_back(Entry{frame.words[index], false, -1,
                                 index + 1 == frame.words.size() ? serial : -1});
}

void PayloadQueue::push_idle(int words)
{
    for (int index = 0; index < words; ++index)
        entries_.push_back(Entry{0, true, -1, -1});
}

void PayloadQueue::clear()
{
    size_t keep = 0;
    while (keep < entries_.size() && !entries_[keep].boundary)
        keep += 1;
    entries_.resize(keep);
}

void PayloadQueue::push_tail(int words, std::mt19937_64& random)
{
    for (int index = 0; index < words; ++index)
        entries_.push_back(Entry{random(), false, -1, -1});
}

PayloadFrame PayloadQueue::take(int64_t frame_index)
{
    PayloadFrame payload{};
    payload.fho = -1;
    const int64_t base = frame_index * mapper::kLineFrameWords;
    for (int position = 0; position < mapper::kPayloadWords; ++position) {
        Entry entry{0, true, -1, -1};
        if (!entries_.empty()) {
            entry = entries_.front();
            entries_.pop_front();
        }
        payload.words[position] = entry.word;
        payload.boundary[position] = entry.boundary;
        if (entry.boundary && payload.fho < 0)
            payload.fho = position;
        if (entry.first >= 0) {
            SentFrame& frame = factory_.frame(uint32_t(entry.first));
            frame.first_line_word = base + mapper::payload_start_word(position);
            frame.header_frame = frame_index;
            frame.header_word = position;
        }
        if (entry.last >= 0)
            factory_.frame(uint32_t(entry.last)).last_line_word =
                base + mapper::kOverheadWords + (64 * position + 63) / 20;
    }
    if (payload.fho < 0)
        payload.fho = mapper::kPayloadWords - 1;
    return payload;
}

// ---------------------------------------------------------------------------
// Framer model
// ---------------------------------------------------------------------------
LineSource::LineSource(Bench& bench, PayloadQueue& queue) : bench_(bench), queue_(queue)
{
    segments_.push_back(Segment{0, 0});
    for (int lane = 0; lane < 5; ++lane)
        delays_[lane].push_back(Delay{0, 0});
}

uint32_t LineSource::word(int64_t index)
{
    while (int64_t(words_.size()) <= index) {
        const int64_t frame_index = int64_t(frames.size());
        if (before_frame)
            before_frame(frame_index);
        PayloadFrame payload = queue_.take(frame_index);
        mapper::LineFrame frame = framer_.build(payload.words, payload.boundary, rdi);
        if (mutate)
            mutate(frame_index, frame);
        const int64_t offset = index - frame_index * mapper::kLineFrameWords;
        frame_time.push_back(bench_.now() - (offset > 0 ? offset : 0) * kCoreCycle);
        frames.push_back(frame);
        words_.insert(words_.end(), frame.begin(), frame.end());
    }
    return words_[size_t(index)];
}

int LineSource::delay_at(int lane, int64_t edge) const
{
    const auto& changes = delays_[lane];
    for (auto change = changes.rbegin(); change != changes.rend(); ++change)
        if (change->edge <= edge)
            return change->bits;
    return changes.front().bits;
}

int LineSource::bit(int lane, int64_t edge)
{
    const int64_t position = edge - delay_at(lane, edge);

    const Segment* segment = nullptr;
    for (auto item = segments_.rbegin(); item != segments_.rend(); ++item)
        if (item->edge <= position) {
            segment = &*item;
            break;
        }
    if (segment == nullptr || segment->word < 0)
        return 0;
    const int64_t offset = position - segment->edge;
    const uint32_t line_word = word(segment->word + offset / 4);
    return int((line_word >> (4 * lane + int(offset % 4))) & 1);
}

void LineSource::presented(int64_t edge, uint8_t value)
{
    const int slot = int(edge % 4);
    if (slot == 0)
        pin_word_ = 0;
    for (int lane = 0; lane < 5; ++lane)
        pin_word_ |= uint32_t((value >> lane) & 1) << (4 * lane + slot);
    if (slot == 3 && deframer != nullptr)
        deframer->push(pin_word_);
}

void LineSource::set_delay(int lane, int bits)
{
    delays_[lane].push_back(Delay{bench_.framer_edge(), bits});
    delay_now_[lane] = bits;
}

void LineSource::silence()
{
    segments_.push_back(Segment{bench_.framer_edge() - delay_now_[0], -1});
}

void LineSource::restart(int64_t edge, int start_word)
{
    const int64_t next = int64_t(frames.size()) * mapper::kLineFrameWords;
    segments_.push_back(Segment{edge - delay_now_[0], next + start_word});
}

int64_t LineSource::time_of_word(int64_t line_word) const
{
    const int64_t frame = line_word / mapper::kLineFrameWords;
    if (frame < 0 || frame >= int64_t(frame_time.size()))
        return -1;
    return frame_time[size_t(frame)] + (line_word - frame * mapper::kLineFrameWords) * kCoreCycle;
}

int64_t LineSource::edge_of_word(int64_t line_word) const
{
    for (auto item = segments_.rbegin(); item != segments_.rend(); ++item)
        if (item->word >= 0 && item->word <= line_word)
            return item->edge + 4 * (line_word - item->word);
    return -1;
}

bool LineSource::frame_start_at(int64_t position) const
{
    for (auto item = segments_.rbegin(); item != segments_.rend(); ++item)
        if (item->edge <= position) {
            const int64_t offset = position - item->edge;
            return item->word >= 0 && offset % 4 == 0 &&
                   (item->word + offset / 4) % mapper::kLineFrameWords == 0;
        }
    return false;
}

int LineSource::false_faws(int64_t from, int64_t to)
{
    int found = 0;
    for (int lane = 0; lane < 5; ++lane) {
        uint32_t window = 0;
        for (int64_t edge = from; edge < to; ++edge) {
            window = (window >> 1) | (uint32_t(bit(lane, edge)) << 15);
            const int64_t start = edge - 15;
            if (start >= from && window == mapper::kAlignmentWord &&
                !frame_start_at(start - delay_at(lane, start)))
                found += 1;
        }
    }
    return found;
}

}  // namespace vline
